Hand-off constraints, one mode a file
=====================================

Each level has one SDC for all four modes. It reads the mode from SIGNOFF_MODE and takes every port budget from
the sign-off installation's port-arrival procedure (``at_mean_arrival``), which turns into a reference pin
only once the clock tree is built. The chip team has neither the installation nor the project's environment, so
``make handoff`` now writes each mode out of the routed database as a file that stands alone, and checks it.

How the files are made
----------------------

flow/handoff/write_constraints.tcl runs once a mode in the router, with SIGNOFF_MODE set. It reads both
corners' libraries, final.odb and the slow and fast SPEF, and then the level's SDC with the tree marked as
built, so that the procedure picks its reference pins the way sign-off does, after the wires. write_sdc then
writes every delay as a number against that pin, with the clocks propagated. The same session keeps the worst
setup and hold slack at both corners in a .slack file beside the SDC.

flow/handoff/check_constraints.tcl then starts a fresh session, which has never seen the procedure. It refuses
a file that still sources anything or calls the procedure, reads the libraries, final.v and the SPEF, reads
the written file alone, and compares the four worst slacks with the .slack file. A difference over 0.1 ps
fails the make rule, and so does a missing ``CONSTRAINTS PASS`` line in the log.

::

    make BUILD=/var/cache/rohtang-build/h_handoff LAYOUT_CPUS=4-7 handoff
    # logs: BUILD/LEVEL/constraints_MODE.log and constraints_MODE_check.log
    # files: BUILD/LEVEL/constraints/LEVEL_MODE.sdc, copied to BUILD/handoff/LEVEL/

Results
-------

Release 1.2: layout run 40 of the top and run 13 of the partition, as ``make signoff`` built them on a clean
checkout of commit ac24510 (build folder rel6). The slacks come from the flow's own extraction, with both
corners in one session, so they are not sign-off's figures. They only have to agree between the two files.

===========  =======  =================  =================  =================  =================
Level        Mode     Setup slow (ns)    Hold slow (ns)     Setup fast (ns)    Hold fast (ns)
===========  =======  =================  =================  =================  =================
cre_top      func     0.9057 / 0.9057    0.2414 / 0.2414    2.9263 / 2.9263    0.0738 / 0.0739
cre_top      bist     0.9057 / 0.9057    0.2414 / 0.2414    2.9263 / 2.9263    0.0738 / 0.0739
cre_top      shift    7.0908 / 7.0908    0.2414 / 0.2414    7.6349 / 7.6349    0.0738 / 0.0739
cre_top      capture  7.0908 / 7.0908    0.2414 / 0.2414    7.6349 / 7.6349    0.0738 / 0.0739
cre_antenna  func     0.5466 / 0.5466    0.1667 / 0.1667    2.1697 / 2.1697    0.0854 / 0.0854
cre_antenna  bist     0.5466 / 0.5466    0.1667 / 0.1667    2.1697 / 2.1697    0.0854 / 0.0854
cre_antenna  shift    20.1219 / 20.1219  0.2043 / 0.2043    22.2500 / 22.2500  0.0517 / 0.0517
cre_antenna  capture  20.1219 / 20.1219  0.2043 / 0.2043    22.2500 / 22.2500  0.0517 / 0.0517
===========  =======  =================  =================  =================  =================

Each cell gives the level's own SDC first and the written file second, from the check's log
(BUILD/LEVEL/constraints_MODE_check.log). 28 of the 32 pairs agree to the fourth decimal; the top's fast hold
reads 0.0738 and 0.0739 ns, inside the check's 0.1 ps (the log prints rounded values). func and bist give
byte-identical files, because the SDC sets the two modes alike. shift and capture differ only in the case value
of scan_en. The files written on layout runs 27, 32, 36 (release 1.0) and 37 (candidate 1.1) agreed in the
same way.

Every budget of a clock counts from one register's clock pin, the one nearest that clock's mean arrival at both
corners (release 1.2):

========  ======================================================  =====================================
Clock     Reference pin in cre_top                                Reference pin in cre_antenna
========  ======================================================  =====================================
clk_core  ``u_tap_update.loop_sum[11]$_DFFE_PP_/CLK``             ``u_accumulate.pair[12]$_DFF_P_/CLK``
clk_reg   ``u_registers.host_wdata[14]$_DFFE_PP_/CLK``
tck       ``u_jtag.ir_shift[2]$_DFFE_PP_/CLK``
========  ======================================================  =====================================

As a second reader, cre_top_func.sdc was given to OpenSTA 3.1.0 with the hand-off netlist, SPEF and partition
views and the kit's Liberty files, and nothing else. On release 1.2's hand-off folder it read the file without
an error or warning and gave 0.9054 ns setup and 0.0738 ns hold, within 0.3 ps of the router's timer (on
candidate 1.1's files 0.8610 ns and 0.0726 ns, within 0.2 ps, on release 1.0's 0.8697 ns and 0.0723 ns, within
0.5 ps, and on run 27's 0.7847 ns and 0.0694 ns, within 0.1 ps). The session, in ``sta -exit``, with H for BUILD/handoff and K for the
platform's lib folder:

::

    define_corners slow fast
    foreach c {slow fast} {
      read_liberty -corner $c [lindex [lsort [glob K/sg13g2_stdcell_${c}_1p*V_*C.lib]] 0]
      foreach m {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
        read_liberty -corner $c [lindex [glob K/${m}_${c}_*.lib] 0]
      }
      read_liberty -corner $c H/cre_antenna/cre_antenna_$c.lib
    }
    read_verilog H/cre_top/cre_top.v
    link_design cre_top
    foreach c {slow fast} { read_spef -corner $c H/cre_top/cre_top_$c.spef }
    read_sdc H/cre_top/cre_top_func.sdc
    foreach side {max min} { puts "$side [sta::time_sta_ui [sta::worst_slack_cmd $side]]" }

The check fails on a bad file
-----------------------------

The check was run by hand on cre_antenna's func mode, with three bad files in place of the written one and
then with the written file itself:

=========================================  ===========================================================================
File checked                               Result
=========================================  ===========================================================================
the level's own SDC                        ``still needs the port-arrival procedure: source /opt/signoff/sdc.tcl``
the level's SDC, source line taken out      ``still needs the port-arrival procedure: [at_mean_arrival``
written file, setup uncertainty 0.20 ns    ``slow max: 0.5966 ns written, 0.5466 ns own SDC``, then ``does not give the
                                           worst slacks of the level's own SDC in func``
the written file as it is                  ``CONSTRAINTS PASS cre_antenna func``
=========================================  ===========================================================================

The first three ended the session with exit code 1.

Not covered
-----------

* The written files pin one reference register a clock for both corners. Sign-off picks it afresh in each
  corner's session, so a sign-off run on these files may move a port budget by the spread between the two
  registers' arrivals.
* Only the top's func file was read outside the router.
