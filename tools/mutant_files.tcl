lassign $argv folder queue
file mkdir $folder

# mutant copy of the slot allocator: bit 1 of the credit decrement of one queue stuck at 0
set channel [open rtl/slot_allocator.sv]
set text [read $channel]
close $channel
set edits [list \
    "    logic take;\n" \
    "    logic take;\n    logic \[1:0\] decrement;\n" \
    "    assign take = taken\[q / BANKS\] && bank\[q / BANKS\] == 2'(q % BANKS);\n" \
    "    assign take = taken\[q / BANKS\] && bank\[q / BANKS\] == 2'(q % BANKS);\n    assign decrement = credit\[q\] - 2'd1;\n" \
    "        credit\[q\] <= take ? credit\[q\] - 2'd1 : credit\[q\] + 2'd1;\n" \
    "        credit\[q\] <= take ? {q == $queue ? 1'b0 : decrement\[1\], decrement\[0\]} : credit\[q\] + 2'd1;\n"]
foreach {old new} $edits {
    set start [string first $old $text]
    if {$start < 0 || [string first $old $text [expr {$start + 1}]] >= 0} {
        puts stderr "mutant_files: rtl/slot_allocator.sv has no single line '[string trim $old]'"
        exit 1
    }
    set text [string replace $text $start [expr {$start + [string length $old] - 1}] $new]
}
file mkdir $folder/mutant
set channel [open $folder/mutant/slot_allocator.sv w]
puts -nonewline $channel $text
close $channel

# The crossbar is the only source of credit_return, so the allocator and the crossbar
# together form a closed loop whose free inputs stand for the rest of the block.
set channel [open $folder/credit_loop.sv w]
puts -nonewline $channel {module credit_loop
  import dedx_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [STREAMS-1:0]             ahead_valid,
  input  logic [STREAMS*TAG_BITS-1:0]    ahead_tag,
  input  logic [STREAMS*CHARGE_BITS-1:0] hit_charge,
  input  logic [1:0]                     clear_valid,
  input  logic [2*TAG_BITS-1:0]          clear_tag,
  input  logic [TAG_BITS-1:0]            query_tag,
  output logic [4:0]                     query_count,
  output logic                           query_overflow,
  output logic                           query_lost,
  output logic                           query_pending,
  output logic [STREAMS-1:0]             alloc_valid,
  output logic [STREAMS*TAG_BITS-1:0]    alloc_tag,
  output logic [STREAMS*4-1:0]           alloc_index,
  output logic [STREAMS*2-1:0]           alloc_bank,
  output logic [STREAMS*CHARGE_BITS-1:0] alloc_charge,
  output logic [STREAMS-1:0]             overflow_event,
  output logic [STREAMS-1:0]             lost_event,
  output logic [STREAMS*BANKS-1:0]       credit_return,
  output logic [BANKS-1:0]               bank_wr_en,
  output logic [BANKS*8-1:0]             bank_wr_addr,
  output logic [BANKS*4-1:0]             bank_wr_mask,
  output logic [BANKS*32-1:0]            bank_wr_data
);

  slot_allocator u_slot_allocator (
    .clk, .rst_n, .ahead_valid, .ahead_tag, .hit_charge, .credit_return, .clear_valid, .clear_tag,
    .query_tag, .query_count, .query_overflow, .query_lost, .alloc_valid, .alloc_tag,
    .alloc_index, .alloc_bank, .alloc_charge, .overflow_event, .lost_event
  );

  write_crossbar u_write_crossbar (
    .clk, .rst_n, .alloc_valid, .alloc_tag, .alloc_index, .alloc_bank, .alloc_charge,
    .query_tag, .query_pending, .credit_return, .bank_wr_en, .bank_wr_addr, .bank_wr_mask,
    .bank_wr_data
  );

endmodule
}
close $channel
