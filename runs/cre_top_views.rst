Timing views of the routed top
==============================

The chip team times ``cre_top`` as one cell, so the top now gets Liberty views at the slow, typical and fast
corners, like the partition. They come from the partition's script, flow/lib/views.tcl: one session a corner,
func mode, the level's SDC with its set_driving_cell line taken out, and final.odb with the SPEF of that
corner. A session with several corners loaded would give the fast view the slow delays and hide hold misses at
the chip.

At the slow corner the script also writes an abstract LEF, without the blanket obstruction on the grid pin
layer. The top's abstract is the one that the final stage writes, so the top's sessions run in
build/cre_top/views/ on links to final.odb and the SPEF files. The script's own LEF stays in
views/abstract/ and is not handed off. views.tcl was left as it was because it is one of the flow library files
whose content goes into every layout stage's sum, so any edit would run both layouts again.

Comparison with the top's own timing
------------------------------------

Each arc was measured the way a model states it, in the same way on the routed top and on the model. The clock
uncertainty was set to 0 and the port's own delay to 0 on the rising edge of its clock. The inputs have no
driving cell, so all port slews are 0, and the outputs keep the SDC's loads (20 fF, 50 fF on tap_*). A setup
value is the period less the worst setup slack of the paths from the port that its own clock captures, and a
hold value is the negative of the worst hold slack. A clock-to-output value is the data arrival at the port,
latest and earliest. The paths are those that report_checks -from or -to the port prints, read through
find_timing_paths. The top was read from final.odb with the corner's SPEF, and the model from the hand-off
LEF and Liberty in a shell module with the top's ports. Both read views.sdc, the SDC that the model was
written from, with its 5% derates. All values are in ns.

The table below is of release 1.3, whose views ``make signoff`` built from layout run 41 on a clean checkout of
commit 6bfedfc (build folder rel7), and which the hand-off carries. Both levels' SPEF and views now carry the
kit's via resistances for each cut, the top's from run 39 and the partition's from run 41 (runs/README.rst).

===================================  ========  ==========  ========  =========  ==========  ========  =========
Arc                                  Clock     Model slow  Top slow  Diff slow  Model fast  Top fast  Diff fast
===================================  ========  ==========  ========  =========  ==========  ========  =========
reg_req setup                        clk_reg   0.794       0.794     +0.000     0.270       0.269     +0.001
reg_req hold                         clk_reg   1.703       1.703     +0.000     0.786       0.786     +0.000
reg_addr[0] setup                    clk_reg   -0.497      -0.497    +0.000     -0.308      -0.308    +0.000
reg_addr[0] hold                     clk_reg   1.141       1.141     +0.000     0.579       0.579     +0.000
reg_ack clock to output, late        clk_reg   5.632       5.628     +0.004     2.422       2.422     +0.000
reg_ack clock to output, early       clk_reg   4.996       4.996     +0.000     2.151       2.151     +0.000
reg_rdata[0] clock to output, late   clk_reg   4.795       4.790     +0.005     2.094       2.094     +0.000
reg_rdata[0] clock to output, early  clk_reg   4.322       4.323     -0.001     1.892       1.893     -0.001
res0_valid setup                     clk_core  -0.624      -0.624    +0.000     -0.420      -0.420    +0.000
res0_valid hold                      clk_core  1.428       1.428     +0.000     0.768       0.768     +0.000
res0_data[0] setup                   clk_core  -1.246      -1.246    +0.000     -0.673      -0.673    +0.000
res0_data[0] hold                    clk_core  1.636       1.636     +0.000     0.846       0.846     +0.000
res0_ready clock to output, late     clk_core  3.852       3.850     +0.002     1.760       1.760     +0.000
res0_ready clock to output, early    clk_core  3.391       3.394     -0.003     1.554       1.555     -0.001
tap_ready setup                      clk_core  0.476       0.476     +0.000     0.058       0.058     +0.000
tap_ready hold                       clk_core  1.598       1.598     +0.000     0.803       0.803     +0.000
tap_valid clock to output, late      clk_core  3.810       3.809     +0.001     1.708       1.708     +0.000
tap_valid clock to output, early     clk_core  3.373       3.375     -0.002     1.513       1.514     -0.001
tap_data[0] clock to output, late    clk_core  3.873       3.871     +0.002     1.726       1.725     +0.001
tap_data[0] clock to output, early   clk_core  3.407       3.408     -0.001     1.521       1.521     +0.000
tms setup                            tck       1.830       1.830     +0.000     0.681       0.681     +0.000
tms hold                             tck       -0.533      -0.533    +0.000     -0.136      -0.136    +0.000
tdo clock to output, late            tck       2.898       2.898     +0.000     1.287       1.287     +0.000
tdo clock to output, early           tck       2.543       2.545     -0.002     1.131       1.132     -0.001
===================================  ========  ==========  ========  =========  ==========  ========  =========

The model follows the top within 5 ps at the slow corner (reg_rdata[0] late), and the same 24 arcs agree within
2 ps at the typical corner and 1 ps at the fast one. The fast view holds the fast delays (reg_ack late 2.422 ns
against 5.632 ns at slow), so the corners did not mix. The partition's views, written the same way, give its
first clock-to-output arc 0.811 ns at the fast corner against 1.880 ns at the slow one. The views of release 1.2
(layout run 40), of candidate 1.1 (layout run 37), of release 1.0 (layout run 36), of layout run 27 and of run 32
(the withdrawn candidate 6a504d8) had been compared in the same way and agreed within 4, 2 and 1 ps, within 4, 2
and 1 ps, within 5, 2 and 1 ps, within 5, 2 and 1 ps and within 4, 3 and 1 ps. The port arcs moved between the
layouts with the port registers' placement (tms setup 0.978 ns in run 27, 2.710 ns in run 36, 1.688 ns in run 37,
1.917 ns in run 40 and 1.830 ns in run 41), and the model follows the layout in each.

On run 27, at the slow corner, the setup and hold arcs came out the same with the shell's derates set to 1.0,
because the timer does not derate a check and the model's check values already hold the derated paths. The
clock-to-output arcs do not. Without the derates in the shell, reg_ack late read 4.638 ns at the slow corner,
0.227 ns under the top, so the chip must apply its own 5% to the model's delay arcs. The hand-off index says
so.

How it was made
---------------

The views come from ``make handoff`` (rule of ``$(TOP_VIEWS)`` in the Makefile), which ``make signoff`` runs. Run
27's were made in a build folder of their own (h_handoff), run 32's in rel2, release 1.0's in rel3, candidate
1.1's in rel4, release 1.2's in rel6 and release 1.3's in rel7. The comparison used the three small scripts
below, saved in /tmp and run from the root of the release's checkout in the router's shell (``ROUTER``, the
command of LAYOUT_TOOL in tools/layout.mk), once a corner:

::

    B=/var/cache/rohtang-build/rel7
    for corner in slow typ fast; do
      export LEVEL=cre_top BUILD_DIR=$B/cre_top BLOCK_BUILD_DIR=$B/cre_antenna VIEW_CORNER=$corner ARCS=/tmp/arcs.tcl
      $ROUTER -exit /tmp/top.tcl > /tmp/top_$corner.log
      HANDOFF=$B/handoff SHELL_V=/tmp/cre_top_shell.v $ROUTER -exit /tmp/model.tcl > /tmp/model_$corner.log
    done
    grep ^ARC /tmp/top_slow.log /tmp/model_slow.log

top.tcl, the routed top:

::

    source flow/lib/common.tcl
    source flow/cre_top/setup.tcl
    set corner $env(VIEW_CORNER)
    flow_read_libraries [list $corner]
    read_db $build_dir/final.odb
    read_sdc $build_dir/views/abstract/views.sdc
    source $kit(flow_platform)/setRC.tcl
    set_propagated_clock [all_clocks]
    read_spef $build_dir/final_$corner.spef
    source $env(ARCS)

model.tcl, the model in a shell with the top's ports:

::

    source flow/lib/common.tcl
    source flow/cre_top/setup.tcl
    set corner $env(VIEW_CORNER)
    set handoff $env(HANDOFF)/cre_top
    flow_kit_files
    read_lef -tech $kit(tech_lef)
    read_lef -library $handoff/cre_top.lef
    read_liberty $handoff/cre_top_$corner.lib
    set file [open $handoff/cre_top.v]
    set head ""
    while {[gets $file line] >= 0 && ![string match " wire *" $line]} { append head $line\n }
    close $file
    regexp {module cre_top \(([^;]*)\);} $head -> ports
    set file [open $env(SHELL_V) w]
    puts $file [string map {"module cre_top " "module cre_top_shell "} $head]
    puts $file " cre_top u_model ([join [lmap port [string map {, " "} $ports] { format ".%s(%s)" $port $port }] ,]);"
    puts $file endmodule
    close $file
    read_verilog $env(SHELL_V)
    link_design cre_top_shell
    read_sdc $build_dir/views/abstract/views.sdc
    set_propagated_clock [all_clocks]
    source $env(ARCS)

arcs.tcl, the measurement, read by both:

::

    set arcs {
      setup reg_req clk_reg        hold reg_req clk_reg
      setup reg_addr[0] clk_reg    hold reg_addr[0] clk_reg
      late reg_ack clk_reg         early reg_ack clk_reg
      late reg_rdata[0] clk_reg    early reg_rdata[0] clk_reg
      setup res0_valid clk_core    hold res0_valid clk_core
      setup res0_data[0] clk_core  hold res0_data[0] clk_core
      late res0_ready clk_core     early res0_ready clk_core
      setup tap_ready clk_core     hold tap_ready clk_core
      late tap_valid clk_core      early tap_valid clk_core
      late tap_data[0] clk_core    early tap_data[0] clk_core
      setup tms tck                hold tms tck
      late tdo tck                 early tdo tck
    }
    set_clock_uncertainty 0 [all_clocks]
    foreach {kind port clock} $arcs {
      set period [get_property [get_clocks $clock] period]
      if {$kind in {setup hold}} {
        set_input_delay 0 -clock $clock [get_ports $port]
        set ends [find_timing_paths -from [get_ports $port] -path_delay [expr {$kind eq "setup" ? "max" : "min"}] \
          -group_path_count 10000 -endpoint_path_count 1]
      } else {
        set_output_delay 0 -clock $clock [get_ports $port]
        set ends [find_timing_paths -to [get_ports $port] -path_delay [expr {$kind eq "late" ? "max" : "min"}]]
      }
      set worst ""
      foreach end $ends {
        if {[get_name [$end target_clk]] ne $clock} continue
        switch $kind {
          setup { set value [expr {$period - [sta::time_sta_ui [$end slack]]}] }
          hold { set value [expr {-[sta::time_sta_ui [$end slack]]}] }
          default { set value [sta::time_sta_ui [$end data_arrival_time]] }
        }
        if {$worst eq "" || $value > $worst} { set worst $value }
      }
      puts [format "ARC %s %s %s %.3f" $kind $port $clock $worst]
    }

For the derate test, ``set_timing_derate -early 1.0`` and ``set_timing_derate -late 1.0`` went into model.tcl
after its read_sdc.

Not covered
-----------

* Only func mode has a model. The crossings' set_max_delay and set_false_path -hold name their clocks with
  -to, and the model leaves such exceptions out (the router warns that it may be too tight), so a port path
  that crosses into another clock is a plain path in it. Only same-clock arcs were compared.
* tap_data[127] is tied low in the netlist, so the model has no arc on it.
* trst_n's arcs against tck were not compared. The model has them from the level's SDC, which times trst_n
  against tck in every mode.
* The test with the shell's derates at 1.0 was made on run 27's views only.
