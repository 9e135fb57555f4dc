# outline
# The inner chambers' chip gives the block a square slot of 1,880 um. The core keeps the
# main layout's margins and is 4,042 sites by 683 rows, so the die stays inside the slot.
set core_utilization 0.549
set core_aspect 1.0
set core_size {1859.32 1857.76}

# macros
# The pairing RAMs are turned FN so that their port 0 address pins face the middle and
# only port 1's four pins on that face look into the hit strip.
set pairing_column_inset 70
set bank_column_inset 30
set pairing_orientation FN
set bank_orientation N

# pins
# Stream 1's channel is centred 9.5 um below the die's mid-height, so clk_hit and
# rst_hit_n are placed inside its group at their place in release 1.1's order.
set clock_pins_at group

# channels
# A column of four RAMs leaves 267.76 um for its five pin channels. Each channel's height
# is shared out by the nets that cross it, and no row is placed in it, so that met1 and
# met3 keep every track.
set channel_sizing nets
set channel_rows 0
set channel_ports {
  pairing 1 {hit0_*}
  pairing 2 {hit1_* clk_hit rst_hit_n}
  pairing 3 {hit2_*}
  pairing 4 {hit3_*}
  bank 2 {trg_* clk_lnk rst_lnk_n}
}
# clock branches, scan enable and a scan chain into each strip behind a channel
set channel_strip_nets 3

# A RAM's read data pins may drive 27.56 fF, about 200 um of wire, which reaches no mouth
# from the middle of a face. Two rows beside each north face, outside its halo, take the
# buffers of those pins, and global placement keeps logic out of them.
set repeater_rows 2
set repeater_band_blockage 1
