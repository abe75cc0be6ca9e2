Checks that CI and the own scripts add, each seen to fail
=========================================================

Every check that the project writes was run once on a deliberately broken input, made in a scratch folder
outside the repository, and failed as below. The unbroken inputs pass.

===========================  ===================================================  ==============================================
Check                        Broken input                                         Result
===========================  ===================================================  ==============================================
gates: constraints           SDC with ``set_load 5 [get_ports no_such_port]``     GATE FAIL sdc: get_ports no_such_port matches
                                                                                  nothing
gates: constrained           SDC without its set_output_delay lines               GATE FAIL timing: unconstrained endpoints
gates: macros                bank 1 moved onto bank 0                             GATE FAIL macro: u_bank1... overlaps u_bank0...
gates: supplies              one cell's VDD pin disconnected                      GATE FAIL supply: ... /VDD is not on a POWER net
equivalence, placed          one AND gate of the netlist turned into an OR        NOT-EQUIVALENT (exit 1), the changed gate named
floorplan: utilization       a DEF that reads 16% utilization                     FAIL utilization 0.161 ... allowed 0.451 to 0.540
floorplan: keep-outs         blockages over the strips removed                    FAIL keep-outs missing: u_bank0... on Metal2
floorplan: pins              res_valid moved off the north gap                    FAIL pins 1 misplaced
floorplan: orientation       bank 2 at N                                          FAIL orientation ... is N, wants FS
floorplan: chains            one chain cut at 404 flops                           FAIL chains ... lengths 404 to 583 differ
floorplan: channels          the top as built, whose partition pitch was          FAIL channels ... 50.40 um between u_ant0 and
                             rounded up to the 0.48 um site grid                  u_ant1
floorplan: chains (top)      scan_out[0] of u_ant0 wired to the top's             FAIL chains chain 0 ends on partition u_ant0,
                             scan_out[0]; the multiplexer of u_ant1 scan_in[1]    not on a flop; lengths 676 to 770 differ
                             moved onto its scan_in[0]                            FAIL chains chain 5 ends at scan_out[4] ...;
                                                                                  u_ant1 chain 0 is on 2 chains (4 5)
floorplan: layers            res_first on TopMetal2                               FAIL layers res_first on TopMetal2
reset check (four-state)     tap_valid's register left without reset              XRESET FAIL tap_valid is x
latency                      12 extra transport stages in the top                 LATENCY FAIL latency 41 cycles, limit 40
BIST on a netlist            A_BIST_DIN[63] of bank 2 tied low                    BENCH FAIL MBIST fail bits (bank 2 of each
                                                                                  partition)
shift                        one scan link cut; a report one flop long; a chain   chain trace stops; SHIFT FAIL chain 1 pattern
                             ending on a lockup latch                             0 bit 3; length mismatch; ends on the latch
utilization (own)            bank 1 moved onto bank 0                             macros overlap
model self-checks            a wrong input to each of the 16 checks               16 of 16 failed
testbench case reader        a flipped tap, a missing file, a short line, a       each run fails
                             missing end marker, a wrong final entry
===========================  ===================================================  ==============================================

The channel item failed on the top as it then stood, in place.def and final.def alike. Its partitions were
placed at a pitch of 1,720.80 um, the partition width plus 50 um rounded up to the site grid, so every channel
was 50.40 um wide. The same place.def with the partitions shifted to a pitch of 1,720.32 um (channels of 49.92
um) passed, and the broken chain inputs were made from that copy, so that only the chain item fails on them.
From layout run 28 on the floorplan places the partitions at that pitch. The partition has no
channels, so the item prints N/A there and does not fail.
