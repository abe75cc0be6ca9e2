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

Release 1.3: layout run 41 of the top and of the partition, as ``make signoff`` built them on a clean checkout
of commit 6bfedfc (build folder rel7). The slacks come from the flow's own extraction, with both corners in one
session, so they are not sign-off's figures. They only have to agree between the two files.

===========  =======  =================  =================  =================  =================
Level        Mode     Setup slow (ns)    Hold slow (ns)     Setup fast (ns)    Hold fast (ns)
===========  =======  =================  =================  =================  =================
cre_top      func     0.8732 / 0.8732    0.3381 / 0.3381    2.8901 / 2.8901    0.1081 / 0.1081
cre_top      bist     0.8732 / 0.8732    0.3381 / 0.3381    2.8901 / 2.8901    0.1081 / 0.1081
cre_top      shift    7.0683 / 7.0683    0.3381 / 0.3381    7.6288 / 7.6288    0.1081 / 0.1081
cre_top      capture  7.0683 / 7.0683    0.3381 / 0.3381    7.6288 / 7.6288    0.1081 / 0.1081
cre_antenna  func     0.6618 / 0.6618    0.2236 / 0.2236    2.1669 / 2.1669    0.0689 / 0.0689
cre_antenna  bist     0.6618 / 0.6618    0.2236 / 0.2236    2.1669 / 2.1669    0.0689 / 0.0689
cre_antenna  shift    20.1373 / 20.1373  0.1801 / 0.1801    22.2552 / 22.2552  0.0387 / 0.0387
cre_antenna  capture  20.1373 / 20.1373  0.1801 / 0.1801    22.2552 / 22.2552  0.0387 / 0.0387
===========  =======  =================  =================  =================  =================

Each cell gives the level's own SDC first and the written file second, from the check's log
(BUILD/LEVEL/constraints_MODE_check.log). All 32 pairs agree to the fourth decimal. func and bist give
byte-identical files, because the SDC sets the two modes alike. shift and capture differ only in the case value
of scan_en. The files written on layout runs 27, 32, 36 (release 1.0), 37 (candidate 1.1) and 40 (release 1.2)
agreed in the same way. On run 40, 28 of the 32 pairs agreed to the fourth decimal, and the top's fast hold read
0.0738 and 0.0739 ns in every mode, inside the check's 0.1 ps (the log prints rounded values).

Every budget of a clock counts from one register's clock pin, the one nearest that clock's mean arrival at both
corners (release 1.3):

========  ========================================================  =====================================
Clock     Reference pin in cre_top                                  Reference pin in cre_antenna
========  ========================================================  =====================================
clk_core  ``u_mbist_top.u_finger_march.captured[72]$_DFF_P_/CLK``   ``u_read.row_data[175]$_DFF_P_/CLK``
clk_reg   ``u_registers.host_wdata[0]$_DFFE_PP_/CLK``
tck       ``u_jtag.dr_shift[8]$_DFFE_PP_/CLK``
========  ========================================================  =====================================

As a second reader, cre_top_func.sdc was given to OpenSTA 3.1.0 with the hand-off netlist, SPEF and partition
views and the kit's Liberty files, and nothing else. On release 1.3's hand-off folder it read the file without
an error or warning and gave 0.8641 ns setup and 0.1078 ns hold. The hold is 0.3 ps from the router's timer,
but the setup is 9.1 ps under the router's 0.8732 ns. Both timers report the same worst path, from scan_in[15]
through a mux2_2 into scan_in[3] of the partition u_ant3. OpenSTA gives the mux's output a slew of 0.096 ns
where the router gives 0.081 ns, and so takes 0.112 ns of setup at the partition's pin where the router takes
0.104 ns. On earlier files the two agreed more closely (on release 1.2's 0.9054 ns and 0.0738 ns, within
0.3 ps, on candidate 1.1's 0.8610 ns and 0.0726 ns, within 0.2 ps, on release 1.0's 0.8697 ns and 0.0723 ns,
within 0.5 ps, and on run 27's 0.7847 ns and 0.0694 ns, within 0.1 ps). The session, in ``sta -exit``, with H
for BUILD/handoff and K for the platform's lib folder:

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
* Why the two timers give the mux on run 41's worst setup path different output slews was not traced.
