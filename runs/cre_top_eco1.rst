ECO 1 on release 1.3's routed top
=================================

ECO 1 (antenna take-out) was made on release 1.3's routed top (layout run 41) as the level ``cre_top_eco1``.
This record covers the change list, the edits on the database, the equivalence before routing, the own checks
on the edited netlist, and the attempts to route the touched nets. The routing did not converge, so the ECO's
top has no final database, GDS or views and was never signed off. Release 1.4 lays its top out anew from RTL
that holds the take-out instead (runs/README.rst, runs 43a to 44). The scripts of this record stay in the tree,
outside the build and CI, and run at commit b860855. The figures below come from builds of main on 2026-12-22
in one build folder; the commit of each step is named.

Release 1.3 still rebuilds equal
--------------------------------

With the ECO's rules in the Makefile and the layout include, ``make`` rebuilt release 1.3 from the committed
files. The final netlists equal the sha256 recorded in bist_final.rst, and the top's final DEF and GDS equal the
checksums that the generated integration tables name.

===========================  ================  ==========================================
File                         sha256 (first 16)  Recorded in
===========================  ================  ==========================================
build/cre_top/final.v        e5bae59c15293d24  bist_final.rst
build/cre_antenna/final.v    29ae3c58442fe364  bist_final.rst
build/cre_top/final.def      b9307be0f1e88f7c  doc/generated tables (b9307be0f1e8)
build/cre_top/final.gds      e23ca824ce79e4ce  doc/generated/metal_density.rst (e23ca824ce79)
build/cre_antenna/final.def  3413f973eddb21a6  here, for the next build
build/cre_antenna/final.gds  205ba8212edb6d69  here, for the next build
===========================  ================  ==========================================

Change list
-----------

The patched RTL is synthesized with the top's settings (``make synth-eco1``, 16,514 cells, 3,073 registers) and
proved equal to the patched RTL (``make eqcheck-eco1``). scripts/eco_change.py then compares release 1.3's routed
netlist with it at every compare point: register next states and resets, top outputs and the input pins of the
partitions and SRAMs, with scan_en and scan_mode held at 0. A point whose signatures differ is different; one
whose signatures agree is proved equal cell by cell from the matched registers and ports, or by a SAT miter. On
the unchanged RTL it finds no point that differs (10,537 proved cell by cell, 45 by SAT). On the ECO:

==========================================  =============================  ==========================
Item                                        First change list (151508d)    With the transport's copy
                                                                           of the set (571edc6)
==========================================  =============================  ==========================
Compare points                              10,702                         10,714
Points that differ                          426                            438
of them top outputs (res<a>_ready)          4                              4
of them partition inputs (res_valid)        4                              4
Registers added                             40                             44
Cells added                                 779                            788
Cells removed                               276                            265
Nets touched by the edits                   1,467                          1,504
==========================================  =============================  ==========================

The goals in signoff/cre_top_eco1.toml were set from the first change list before any edit was made on the
database: at most 1,100 cells added, 276 removed, none moved or resized, 10,400 nets rerouted.

Edits and equivalence before routing
------------------------------------

The edit stage (flow/cre_top_eco1/edit.tcl) applies the edits to release 1.3's final database with its fill
taken out, places the port gates and their registers beside the residual pins, joins each new flop's clock pin
to the nearest leaf of its own clock with room under the fanout limit (never a leaf behind a clock gate),
legalizes the new cells with every other cell locked, and stitches the new flops into the chains in equal
shares (three a chain at most). The chains are then 769 to 773 flops long.

The edited top was proved equal to the patched RTL before routing, with the scan outputs taken off both sides
and scan_en held at 0 (``build/cre_top_eco1/eqcheck_placed``):

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
    free (not paired one to one), assuming inputs held at constants: scan_en=0, scan_mode=0

The same check on release 1.3's routed netlist, which lacks the change, gave NOT-EQUIVALENT with 247 points that
differ, res1_ready the first reported (design review, row E5).

The own checks were run on the edited netlist before routing (stage eco1_placed), with the patched RTL and bench:

===================================  =========================================================
Check                                Result
===================================  =========================================================
four-state reset, RTL and netlist    XRESET PASS, 7 control outputs known in 400 cycles
shift through every chain            SHIFT PASS, 16 chains of 769 to 773 flops
BIST on all 19 macros                BENCH PASS, bist_cycles 5,155
latency, patched RTL                 LATENCY PASS, 29 cycles (limit 40)
===================================  =========================================================

Flat timing, the clock leaf check and sign-off's checks need the routed top and were not run.

Routing attempts
----------------

Every attempt stalls in the same place: above the finger table stack, over the SRAM
u_finger_table.u_sram0 (x 3,034 to 3,818 um, y 472 to 591 um) and in the pin channel under it. The correlation
transport's registers, which take the new zero for antennas outside the set, stand on both sides of the stack
(x 2,687 to 4,422 um, y 389 to 714 um), and release 1.3 already used nearly every track there. Over the SRAM only
Metal5 and TopMetal1 are open.

====  =========  ===================================================  ==========================================
Run   Commit     What changed                                         Result
====  =========  ===================================================  ==========================================
42a   f788407    touched nets only, the top's shares held back        global route stops: 1,350 tracks over
                 (Metal2 0.65, Metal3 0.5)                            capacity, up to 219% near (3,038, 562) um;
                                                                      83 nets must cross the finger tables'
                                                                      channel on 21 tracks
42b   571edc6    port gates beside the pins; shares 0.3 on Metal2     global route stops: 1,366 tracks over,
                 and Metal3                                           nearly all between x 3,000 and 3,800 um
42c   571edc6    the global router's overflow reported, the           first detailed route ends with 69
                 detailed router to judge                             violations (35 spacing, 30 shorts, 2 cut
                                                                      shorts, 2 patches), all at x 3,000 to
                                                                      3,600 um and y 500 to 600 um; the repair
                                                                      of the touched nets adds 186 buffers and
                                                                      resizes 58 new cells in its first round,
                                                                      and the next route ends with 84 to 169;
                                                                      stopped by hand in round 2
42d   571edc6    the transport's own copy of the set, so that its     global route 2,587 tracks over; repair
                 wires need not cross the stack                       adds 219 buffers in round 1; detailed
                                                                      route 274 violations after round 3;
                                                                      stopped at 25 minutes
42e   571edc6    every signal net routed again (22,168 nets)          global route 1,964 tracks over; detailed
                                                                      route 599, 231, 121 violations in its
                                                                      first passes; stopped at 25 minutes
====  =========  ===================================================  ==========================================

None of them reached an extracted database, so no slack, drop or power of the ECO's top was measured. Runs 42c
and 42d also showed that the goal of 1,100 added cells would not hold: the repair of the touched nets, with the
change stage's 35% slew and capacitance margin, adds about 200 buffers in its first round and hold buffers
after, on top of 788 cells and 69 diodes.

What the attempts point to: the 240 gates that zero the correlation of an antenna outside the set sit beside
their registers in the most crowded part of the die, and legalization moved 29 to 51 new cells by more than 12
rows (up to 348 um) because no site was free nearer. The next attempt should take room for them before routing:
free sites reserved north and south of the table stack in the edit stage (a partial placement blockage over the
stack and its pin channel, with the new cells legalized outside it), or the zeroing moved to the far stage of the
transport, whose registers stand below the stack, so that the set's wires and the new gates avoid the SRAM. Both
change the change list, and the goals stay as set.
