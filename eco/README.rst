Metal-only ECO
==============

A late change to dedx_trigger is made in metal on the released layout (``build/flow/final.def``),
with the spare cells that the layout carries (``views/dedx_trigger_spares.txt``). Cells, fill,
decap and tie cells keep their places and sizes, and every wire that the change does not touch
stays exactly as released. The change is routed on met1 up to ``ECO_TOP_LAYER`` (met3), so
that the masks above it, met5 and the power grid stay as they are, except where a touched net
had wiring above that layer in the release, which the reroute takes away.

The work is done in two steps. ``patch_stage.tcl`` moves the pins that a patch file lists and
removes the wiring of every net that lost or gained a pin (the touched nets). ``held_route.py``
routes the touched nets while every other net is held, and puts their wiring back into the
patched DEF.

Patch file
----------

The patch is a JSON file with one entry for each pin that changes net::

   {"connections": [
     {"instance": "spare_c088_nand2", "pin": "A", "net": "_03642_"},
     {"instance": "spare_c088_nand2", "pin": "Y", "net": "eco_veto_off_n"},
     {"instance": "_47668_", "pin": "A1", "net": "eco_veto_off_n", "from": "net12052"}]}

A net that does not exist is created as a signal net. ``from`` names the net that the pin is on
now, and the stage stops if it is on another one. Without ``from``, an input of a spare cell must
be on its cluster's tie net (``spare_cNNN_low``) and an output of a spare cell must be open, so
that a spare that is already in use is not taken twice.

Running
-------

Both steps run from the top of the repository, as in this make recipe, which gives them the
layout command of ``tools/tools.mk`` (``LAYOUT_RUN``) and four threads:

.. code-block:: sh

   ECO_DIR=build/eco ECO_PATCH=eco_patch.json FLOW_THREADS=4 $(LAYOUT_RUN) eco/patch_stage.tcl
   ECO_DIR=build/eco FLOW_THREADS=4 ECO_LAYOUT_RUN="$(LAYOUT_RUN)" python3 eco/held_route.py

.. list-table::
   :header-rows: 1

   * - Variable
     - Used by
     - Meaning
   * - ``ECO_DIR``
     - both
     - output folder, and the input folder of ``held_route.py``
   * - ``ECO_PATCH``
     - ``patch_stage.tcl``
     - the patch file
   * - ``ECO_START``
     - ``patch_stage.tcl``
     - released layout, ``.odb`` or ``.def`` (default ``build/flow/final.odb``)
   * - ``FLOW_BUILD``
     - both
     - released build folder, which holds the SRAM views (default ``build/flow``)
   * - ``ECO_LAYOUT_RUN``
     - ``held_route.py``
     - command that runs a Tcl script in the layout tool
   * - ``ECO_RELEASE_DEF``
     - ``held_route.py``
     - released DEF that the result is compared with (default ``build/flow/final.def``)
   * - ``ECO_TOP_LAYER``
     - ``held_route.py``
     - highest routing layer of the change (default ``met3``)
   * - ``ECO_UPPER_CHANGES``
     - ``held_route.py``
     - ``accept`` lets touched nets lose released wiring above the top layer
   * - ``ECO_CHECK_HOOK``
     - ``check_stage.tcl``
     - optional Tcl file of further checks on the final layout

.. list-table::
   :header-rows: 1

   * - File in ``ECO_DIR``
     - Contents
   * - ``patched.def``
     - the released layout with the pins moved and the touched nets unrouted
   * - ``touched_nets.txt``
     - the touched nets, one a line
   * - ``patch.rpt``
     - counts of moved pins, created, touched and unrouted nets
   * - ``scratch.def``, ``routed.def``
     - the routing session's input and output
   * - ``final.def``, ``final.odb``
     - the changed layout
   * - ``eco.rpt``
     - counts, layers of the touched nets, check results and run times
   * - ``route.log``, ``check.log``, ``route_drc.rpt``, ``check_drc.rpt``, ``antenna.rpt``
     - logs and reports of the two layout sessions

Either script exits with an error, and a line naming the cause, when a check fails.

Patch stage
-----------

The stage reads the kit and the released layout, moves the listed pins and removes the wires of
the touched nets with ``odb::dbWire_destroy``. Spare cells and their tie nets are dont_touch in
the released database, so the flag is lifted for the edit and set again after it. The stage
stops on a missing instance, pin or ``from`` net, on a supply pin or net, on a pin listed twice,
on a pin that is not where the patch says, on a touched net with two drivers or with loads and
no driver, and if any pin other than the listed ones changed net. It writes ``patched.def``
and changes nothing else: every other net of ``patched.def`` is identical to the release.

Held routing
------------

``held_route.py`` writes a scratch DEF in which every net except the touched ones is a special
net carrying the exact shapes of its wiring. The router moves regular wires to make way and
routes anew any net with wire above its top layer, but it leaves special nets in place. Wires
take the width of the technology LEF or of the net's non-default rule (the default width where
a segment is marked TAPER) and extend half their width past each end. RECT patches and vias
are kept. Statements that the script does not parse (extensions, masks, VIRTUAL, STYLE, other
net attributes) stop it. The special net reader refuses a rectangle with two odd sides, so such
a patch (75 by 95 units on some clock nets) is written as two overlapping rectangles each one
unit narrower.

Held clock nets lose their non-default rule as special nets, and the router then keeps only the
least spacing from them. Each such net therefore also carries a copy of its met1 to met3 metal
widened by the rule's extra spacing (0.26 um on met1, 0.5 um on met2, 0.405 um on met3). The
router counts the overlaps of these copies with other held nets as violations (about 3,450 on
this block), so only violations that name a touched net count. The final checks run on the
real shapes.

The routing session reads the scratch DEF, limits signal and clock routing to met1 up to
``ECO_TOP_LAYER``, applies the global routing adjustments of ``flow/settings/route.tcl``, runs
``global_route`` and ``detailed_route`` with the flow's iteration count, and writes
``routed.def``. The script then takes the touched nets' entries from ``routed.def`` into
``patched.def`` and leaves every other line of ``patched.def`` as it is.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - touched nets' released wiring
     - a touched net had wiring above the top layer, which rerouting would remove (unless
       ``ECO_UPPER_CHANGES=accept``)
   * - router
     - a violation left by the detailed router names a touched net
   * - routing session
     - a held net's shapes, a component or a touched net's pins or attributes changed
   * - final DEF
     - any line outside the touched nets differs from ``patched.def``, or any net that is not
       touched differs from the release, or a section outside NETS differs from the release
   * - layers
     - a touched net uses a layer above the top layer
   * - non-default spacing
     - touched metal comes nearer to a held wire of a non-default rule than the rule's spacing
   * - antennas
     - ``check_antennas`` on the final layout finds a violation
   * - design rules
     - ``drt::check_drc`` over the whole final layout finds a violation
   * - hook
     - a line of ``ECO_CHECK_HOOK`` that starts with ``eco:`` ends in a count other than 0

OpenROAD's commands do not look for opens, so the build runs the layout tool's own wiring
check (opens, dead ends, rings) through ``ECO_CHECK_HOOK`` from ``tools/eco_checks.tcl``. Timing
of the changed layout is checked by the flow's reports and the sign-off, not here.

Limits
------

Rerouting a touched net replaces all of its wiring, not only the new branch, so its delay
changes and a net that reached met4 in the release would lose that wiring. Of the 46,356 routed
nets of release 1.5, 5,375 (11.6%) have wiring above met3. Such a net stops the run, and a
patch that must touch it either accepts a change of met4 and via3 or needs another net.

Test
----

The scripts were run on two patches of the release 1.5 layout with four threads. The first
uses the nand2, inv, mux2 and flop of cluster spare_c088: the nand2 reads ``_03642_`` and
``net13405``, the inv reads its output, the inv's output selects the mux2, which reads
``_03377_`` and ``_03375_``, the mux2 drives the flop and pin A1 of ``_47668_`` (taken from
``net12052``), and the flop's clock joins the clk_hit leaf net ``clknet_leaf_0__00629_``. The
second uses the nand2, nor2 and inv of 12 clusters, each on three nearby signal nets.

.. list-table::
   :header-rows: 1

   * - Patch
     - Pins moved
     - Nets touched
     - Router violations
     - Layers of the touched nets
     - Time (s)
   * - spare_c088
     - 12
     - 10
     - 0
     - mcon, met1, via, met2, via2, met3
     - 26
   * - 12 clusters
     - 72
     - 60
     - 0
     - mcon, met1, via, met2, via2, met3
     - 32

In both runs every net that was not touched, the components, pins and power grid were
identical to the release, there were no antenna or design rule violations over the whole
block, and the layout tool's wiring check found no faults. The conversion of the held wiring
was compared once with the shapes that the layout tool itself reads from the release: all
906,092 wires, patches and vias of the 46,356 routed nets agreed.

A first version of the spare_c088 patch took the sink from ``net9240``, whose released wiring
reaches met4, and the run stopped before routing. Accepted with ``ECO_UPPER_CHANGES=accept``
and routed without the widened copies, it came within the non-default spacing of held clock
wires in 32 places (the layout tool's count), and the spacing check stopped it.
