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
* All eight files of release 1.3 were read outside the router in the section below. The partition's func and
  bist files read up to 26 ps apart there, for a cause that was not traced.

Second reader on the scan input path
------------------------------------

The 9.1 ps by which OpenSTA 3.1.0 reads release 1.3's top func file under the router comes from OpenSTA's delay
calculation, not from the file. The path ends in ``u_ant3_scan_in_3_select``, the sg13g2_mux2_2 in front of
``u_ant3/scan_in[3]``. Its select S is the partition's scan enable (net4548), which the file holds at 0 through
``set_case_analysis 0 [get_ports {scan_en}]``, so only A0, the path from scan_in[15], can reach X. Both timers
read it so. S has logic value 0 in each, and ``report_edges`` lists the A1 and S arcs to X as disabled by constant
in each. OpenSTA still computes those dead arcs and merges their output slews into the slew at X, where it
keeps the largest. A1 comes from the lockup latch scan_lockup_15_34 over 86 fF of wire and arrives with 0.564 ns
of rising slew, so the dead A1 arc puts 0.0958 ns on X against 0.0811 ns from the live A0 arc. The router merges
only the arcs that case analysis leaves open and keeps 0.0813 ns. The partition's setup at scan_in[3] is looked
up with the slew at the pin, 0.1119 ns in OpenSTA and 0.1036 ns in the router, which gives 8.3 of the 9.1 ps.

Every other input to the mux's slew was compared with the same report commands in both sessions and agrees
(slow corner, rising output, ``report_dcalc`` on the mux's arcs, ``report_net`` on its output, and
``report_checks -fields {slew cap input_pin} -digits 4``):

===========================================  ======================  ======================
Input to the slew at X                       Router                  OpenSTA 3.1.0
===========================================  ======================  ======================
slew at the port scan_in[15] (sg13g2_buf_2)  0.0501 ns               0.0501 ns
slew at A0                                   0.0682 ns               0.0683 ns
pin, wire and total load on X                12.9, 4.6, 17.5 fF      12.9, 4.6, 17.5 fF
u_ant3/scan_in[3] in the partition's view    11.8 to 11.9 fF         11.8 to 11.9 fF
reduced SPEF load (C2, Rpi, C1 as printed)   0.0006, 0.0610, 0.0169  0.0006, 0.0610, 0.0169
case value at S                              0                       0
delay and own slew of the A0 arc             0.2199, 0.0813 ns       0.2200, 0.0811 ns
slew of the dead A1 arc (A1 at 0.564 ns)     not merged              0.0958 ns
slew of the dead S arcs                      not merged              up to 0.0894 ns
slew at X                                    0.0813 ns               0.0958 ns
===========================================  ======================  ======================

The S arcs leak too. S is driven by an inverter whose input is constant. OpenSTA gives that inverter's output
0.46 ns of slew where the router gives it none, and S reads 0.49 ns against the router's 0.12 ns, so the dead S
arcs put up to 0.0894 ns on X.

Two sessions confirm the cause. A load set on the net into A1 (``set_load`` on scan_lockup_15_34_q), which no path
of func mode crosses, moves OpenSTA's worst setup and leaves the router's alone:

=====================================  ==============  ==============
Load on scan_lockup_15_34_q            Router (ns)     OpenSTA (ns)
=====================================  ==============  ==============
as extracted (88 fF)                   0.8732          0.8641
10 fF                                  0.8732          0.8677
50 fF                                  0.8732          0.8677
100 fF                                 0.8732          0.8628
200 fF                                 0.8732          0.8559
=====================================  ==============  ==============

At 10 and 50 fF the dead S arcs set the slew at X. With the dead arcs disabled in the OpenSTA session, its slew at
X is the router's, and the setup at the pin is too:

=============================================  ==========  ==========  ==========  ==========
Worst setup, func, slow corner                 Slew at X   A0 to X     Setup at    Slack
                                               (ns)        (ns)        pin (ns)    (ns)
=============================================  ==========  ==========  ==========  ==========
router, check session                          0.0813      0.2199      0.1036      0.8732
OpenSTA, file as handed off                    0.0958      0.2200      0.1119      0.8641
OpenSTA, A1 to X disabled                      0.0894      0.2200      0.1082      0.8677
OpenSTA, A1 and S to X disabled                0.0811      0.2200      0.1036      0.8724
=============================================  ==========  ==========  ==========  ==========

The lines added to the OpenSTA session after ``read_sdc`` were these. They take out, in every sg13g2_mux2 whose
select case analysis holds, the unselected data arc and the select's arcs:

::

    foreach cell [get_cells -hierarchical *] {
      if {![string match sg13g2_mux2_* [get_property $cell ref_name]]} { continue }
      set name [get_full_name $cell]
      set select [sta::pin_sim_logic_value [get_pins $name/S]]
      if {$select eq "0"} {
        set_disable_timing -from A1 -to X $cell
      } elseif {$select eq "1"} {
        set_disable_timing -from A0 -to X $cell
      } else {
        continue
      }
      set_disable_timing -from S -to X $cell
    }

The 0.8 ps that remain are spread along the path and are not one cause. The launch clock reaches the reference
register 1.2 ps later in the router, the 20 stages from the port to the mux are 1.6 ps faster there, and the
capture clock is 0.3 ps later, each stage within 0.4 ps. The same leak costs three more scan inputs of the top in
OpenSTA: u_ant3/scan_in[2] 7.2 ps, u_ant3/scan_in[1] 3.5 ps and u_ant1/scan_in[3] 2.6 ps, which agree within
0.4 ps once the dead arcs are disabled. The leak only shows where a dead arc's slew exceeds the live one's,
which needs a slow edge on the unselected input or on a held select. In run 41 all four of u_ant3's muxes
have a slow held select, and three of them a slow unselected input.
Earlier builds were not rebuilt here, so why they agreed within 0.5 ps stays an explanation, not a measurement.

The hand-off SDC is right as written, and nothing in it or in flow/handoff/write_constraints.tcl was changed.
The case analysis is the level's own, and both timers read it alike. A ``set_disable_timing`` in the file would
work around one reader with a detail of the netlist. On this path OpenSTA 3.1.0 errs on the safe side, by 9.1 ps.

All eight files
~~~~~~~~~~~~~~~

The same OpenSTA session read every written file of both levels (the partition with its netlist, SPEF, the kit's
cells and RM_IHPSG13_1P_512x64_c2_bm_bist, in place of the top's macros and views). Each cell gives the router's
check first and OpenSTA second. Slow setup has a third figure, OpenSTA with the dead mux arcs disabled.

===========  =======  ===========================  =================  =================  =================
Level        Mode     Setup slow (ns)              Hold slow (ns)     Setup fast (ns)    Hold fast (ns)
===========  =======  ===========================  =================  =================  =================
cre_top      func     0.8732 / 0.8641 / 0.8724     0.3381 / 0.3379    2.8901 / 2.8903    0.1081 / 0.1078
cre_top      bist     0.8732 / 0.8641 / 0.8724     0.3381 / 0.3379    2.8901 / 2.8903    0.1081 / 0.1078
cre_top      shift    7.0683 / 7.0683 / 7.0683     0.3381 / 0.3380    7.6288 / 7.6289    0.1081 / 0.1078
cre_top      capture  7.0683 / 7.0683 / 7.0683     0.3381 / 0.3379    7.6288 / 7.6289    0.1081 / 0.1078
cre_antenna  func     0.6618 / 0.6768 / 0.6768     0.2236 / 0.2237    2.1669 / 2.1933    0.0689 / 0.0689
cre_antenna  bist     0.6618 / 0.6768 / 0.6768     0.2236 / 0.2237    2.1669 / 2.1933    0.0689 / 0.0689
cre_antenna  shift    20.1373 / 20.1256 / 20.1386  0.1801 / 0.1798    22.2552 / 22.2536  0.0387 / 0.0387
cre_antenna  capture  20.1373 / 20.1256 / 20.1386  0.1801 / 0.1798    22.2552 / 22.2536  0.0387 / 0.0387
===========  =======  ===========================  =================  =================  =================

The partition's shift and capture files show the same leak at the reset synchronizer's bypass mux (_08915_),
whose select case analysis holds at 1 in the scan modes. Its dead A0 arc sets 0.0709 ns at X, where the router
keeps 0.0496 ns. The partition's func and bist files differ for another reason, and there OpenSTA is the
optimistic reader, by 15 ps at the slow corner and 26 ps at the fast. The worst path starts at the clock of
bank u_bank2's macro, and the macro's output A_DOUT[17] reads 0.1100 ns of rising slew in OpenSTA and 0.1527 ns
in the router, from the same table value of 0.1538 ns. The macro's Liberty measures slew between 30 and 70% and
the cells' between 20 and 80%, which may be where the two timers part. This was not traced further.

What was run
~~~~~~~~~~~~

The hand-off of release 1.3 was built again on a clean build folder, from a checkout whose design, constraints
and flow are those of 6bfedfc (only the ECO level's rules were added since). It took about five minutes, and
the check logs gave all 32 pairs of the table in the Results section above to the fourth decimal:

::

    env HOME=<empty folder> make -j 2 handoff > build.log 2>&1

OpenSTA read the hand-off folder with the session given in the Results section, followed by the report
commands. The router's side is the check session as ``make handoff`` runs it (constraints_func_check.log), and
a second session that loads the design the same way (flow/lib/common.tcl and the level's setup, both corners'
libraries, final.v, final_slow.spef and final_fast.spef, the written file) and then runs the same reports:

::

    report_checks -path_delay max -corner slow -through [get_pins u_ant3_scan_in_3_select/X] \
      -fields {slew cap input_pin} -digits 4 -format full_clock_expanded
    report_net -corner slow -digits 4 u_ant3_scan_in_3_select_x
    report_dcalc -from [get_pins u_ant3_scan_in_3_select/A0] -to [get_pins u_ant3_scan_in_3_select/X] \
      -corner slow -max -digits 4
    report_edges -from [get_pins u_ant3_scan_in_3_select/A1]
    report_slews [get_pins u_ant3_scan_in_3_select/X]
    report_checks -path_delay max -corner slow -to [get_pins {u_ant*/scan_in*}] -group_path_count 16 \
      -endpoint_path_count 1 -format end -digits 4

``report_dcalc`` was also run from A1 and S. Sign-off was not run, no earlier release was rebuilt, the typical
corner was not read by OpenSTA, and no script or constraint was changed.
