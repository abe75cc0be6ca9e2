Design review of the plan
=========================

Two reviews of the plan, made from the requirements and the plan alone, reported the faults below, each with
a concrete failing case. The first gave R1 to R12. The second gave S1 to S6, found by reading, with nothing run.
S7 came later, from comparing the pilot pattern's columns with the published frame synchronization words, and
S8 from the integration notes' estimate of the drop at full rate, which sign-off's power on the pass alone
confirmed, and S9 from the top's whole sign-off run. Each finding has the fix now in the specification and the bench run (``+test=NAME``) or layout run
that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - One antenna's stream stalls mid-window while the others finish, and the next window is offered early.
       Without a window state the early words overwrite rows of the window still being read, and a pass mixes
       two windows.
     - high
     - The partition owns the window: res_ready falls as word 2,047 is taken, win_full goes to the scheduler,
       and only a release clears both. Words before a first word are discarded. An assertion in u_write checks
       that no word is written while the window is full.
     - ``stall_early``; the assertion in every run
   * - R2
     - A path 0.1 chip after a sample point gives the same nearest sample, and so the same early-late error,
       for estimates a quarter chip apart, so the loop dithers. Restoring only the on-time arm leaves early and
       late symmetric and the error loses its sign.
     - high
     - The loop's error is (4s - tau) plus the gained normalized early-late error, and the previous tap is
       restored on all three arms, scaled by the pulse autocorrelation at each arm's offset.
     - ``fractional`` (convergence within an eighth chip, bit-exact taps)
   * - R3
     - In the next slot the user table still holds the old slot's code state, and stepping the generator chip
       by chip would cost 128 cycles a user and run past the frame end.
     - high
     - Jump-ahead by fixed GF(2) matrices, with a wrap matrix from slot 14 to slot 0; the entry is written
       back whole; the slot selects the pilot pattern.
     - ``slots`` (one advance, two advances, the frame wrap)
   * - R4
     - BIST started mid-pass breaks the macro's rule on enables around A_BIST_EN, gives garbage taps, drops
       canceller words and leaves the tables cleared.
     - high
     - BIST only from idle: the scheduler drains, res_ready is low, enables are low a cycle each side of every
       A_BIST_EN edge, windows are cleared and the tables marked invalid afterwards, enables forced off in
       scan_mode. The wrapper asserts the enable rule.
     - ``bist_midpass``, ``bist``; the assertion in every run; BIST on the final netlist
   * - R5
     - A shift path from a clk_reg flop through a lockup latch to a clk_core flop gets no hold check if the
       clocks are asynchronous in shift.
     - high
     - In shift and capture clk_core and clk_reg are one tester clock at 40 ns and are timed as synchronous.
     - sign-off hold in shift and capture at the fast corner; shift simulation through all 16 chains
   * - R6
     - A long tap_ready stall while finger results keep arriving loses a result or overwrites the previous one.
     - medium
     - Two-entry output queue; a finger is issued only when the queue will have room at its return; write-back
       at acceptance.
     - ``tap_stall`` (random and 300-cycle stalls, tables read back against the taps sent)
   * - R7
     - The host moves a finger's delay while it is in flight, and the write-back restores the old delay. A
       user row written as two halves can be read between them.
     - medium
     - Staged commit of the whole entry in one cycle; a commit to a finger in flight wins and its result is
       dropped.
     - ``host_writes``
   * - R8
     - Chains ending on a partition-to-top lockup latch launch on the falling edge far from scan_out and miss
       setup in shift.
     - medium
     - Every chain ends with a segment of the top's rising-edge flops.
     - sign-off setup in shift on scan_out; chain report
   * - R9
     - A falling-edge TDO with half a TCK period outside leaves nothing inside against the receiver's rising
       edge.
     - medium
     - TDO leaves a rising-edge flop at its pin, timed against the rising edge; the chip's TDO pin stage
       retimes to the falling edge.
     - sign-off port budget on tdo in every mode; the TAP in ``bist`` and ``resets``
   * - R10
     - A pilot near the end of the window with a late finger reads past sample 8,191, the row address wraps,
       and the finger correlates against the window's start with no flag. The loop can also walk a delay out.
     - medium
     - The scheduler checks the span before issue and sends a skipped finger as not refreshed; the loop clamps
       the delay; the specification states the served offset and delay.
     - ``edges``
   * - R11
     - About 170 pins through the partition's 80 um south gap take half of every vertical track there.
     - medium
     - The correlation returns in two 60-bit beats, about 120 pins; the latency stays inside 40 cycles.
     - partition global route without overflow; pin and gap check in CI
   * - R12
     - With 18 to 20% growth from the tree and repair, the first outline ends at 54 to 55% utilization.
     - low
     - The first outline is a floorplan only; the frozen outline is set from the growth measured on the first
       routed pass.
     - utilization from the project's script on the routed partition
   * - S1
     - The stream carried only res_first, so the block could only count passes. A core reset while a window
       arrives makes it count the next window as the wrong pass, and from then on one pass a slot uses the
       previous slot's code and pilot pattern.
     - high
     - Each window carries its slot and pass in res_tag with the first word. The code state is advanced on
       demand until the user's slot equals the window's, so no pass count is kept.
     - ``resets``, ``slots``
   * - S2
     - A finger entry spans two 64-bit SRAM words, and a staging register that committed 64 bits at a time
       let the scheduler issue a finger between the two halves.
     - high
     - The staging register holds all 128 bits and one command writes both finger SRAMs in one cycle.
     - ``host_writes``
   * - S3
     - The code-state advance reads a user entry and writes it back; a host commit in between was lost
       without any sign.
     - medium
     - A host commit to a user cancels a pending advance write-back read before it, drops that user's
       results in flight, and makes the scheduler read the entry again.
     - ``host_writes`` (the commit lands while the user's finger is in flight), ``advance_race`` (the commit
       lands 24 cycles after the advance's read and 24 cycles before its write-back would have come, and the
       pass then uses the host's entry)
   * - S4
     - After a core reset in mid-traffic the antennas can hold different windows. The AND of the full flags
       then starts a pass over two windows, and the offset never goes away.
     - high
     - A pass starts only when all four tags agree; older windows are released one group at a time and
       reported in STATUS (tag and antennas), so the canceller can resend or skip them.
     - ``resets``
   * - S5
     - A tap is already presented on the port, with tap_ready low, when a host commit for its finger or
       its user lands. Withdrawing or changing it would break the stream protocol, and writing it back would
       overwrite the committed entry.
     - medium
     - The presented tap is completed unchanged, but its write-back is cancelled, and it counts in
       DISCARD_COUNT. Fingers of the same user behind it in flight are dropped.
     - ``tap_stall`` (taps of fingers 9 and 21 held while commits land on finger 9 and on user 5; tap_valid
       and tap_data hold until acceptance, nothing is written back, DISCARD_COUNT ends at 3)
   * - S6
     - The TAP released its reset through a two-stage synchronizer on tck, so it ignored the first two tck
       edges after trst_n rose. A driver that sends TMS = 0, 1, 1, 0, 0 from the next rising edge, as IEEE
       1149.1 allows, leaves every other TAP of the chain in Shift-IR and this one in Run-Test/Idle.
     - high
     - trst_n releases the controller, the instruction register and the run bit directly. TMS is high while
       TRST* rises, so Test-Logic-Reset is its own successor and the edge that first sees the release makes
       no difference. trst_n is timed against tck in every mode.
     - ``tap_reset`` (the release once between the edges of tck and once just after a rising edge; the run
       failed on the synchronized release before the change)
   * - S7
     - The pilot pattern of slot 5 had bit 4 at 0 where the standard's table has 1 (111100 for 111110). A user
       in slot 5 is despread with one pilot symbol of the wrong sign, so its correlation loses a third of its
       amplitude and the refined tap is wrong in one slot of every frame. Model and RTL agreed, and no bench run
       correlated in slots 5, 6, 7 or 10, so nothing failed.
     - high
     - Bit 4 of slot 5 is 1 in the specification's table, the model and u_long_code. The model's self-check
       compares the four frame synchronization columns of the table with the published words and requires
       each to be an m-sequence of length 15 or its complement; it failed on the old table.
     - ``fractional``, which now runs a pass in each of the 15 slots of a frame after its first six (it failed
       at the first tap of slot 5 on the old RTL); the model's ``check_pilot_table``
   * - S8
     - Sign-off's power averaged the whole workload run, of which the pass is a third, so the drop limit was
       judged at 105.5 mW. On the pass, the block's sustained load, the banks read in 93% of the cycles and the
       block draws 275 mW. There the top's grid, whose taps at one sixth, one half and five sixths of the length
       each reached the mesh through one TopMetal2 strap, drops 1.43% against its 0.8%.
     - high
     - Sign-off counts the workload run's pass alone, between the times that the bench prints. The taps are
       in the channels between the partitions, at the ends of 200 um TopMetal2 stubs on the channel's
       TopMetal1 straps, which are widened to 34 um between the partitions. The top then drops 0.70% (VDD) and
       0.75% (VSS) on the pass with solid straps (layout run 37), and 0.763% and 0.762% with the bridged straps
       of S9 (layout run 40); the partition drops 0.16% and 0.33%.
     - sign-off's power and ir checks at both levels (candidate 1.1, layout runs 13 and 37; release 1.2,
       layout runs 13 and 40)
   * - S9
     - The fix of S8 drew each widened channel strap as one TopMetal1 shape of 34 um. The kit asks for slits
       in TopMetal1 wider than 30 um (rule Slt.c.TM1), and the top's whole sign-off run flagged all six.
     - high
     - Each widening is a 12 um side strap 2 um beside the 20 um channel strap, joined to it by TopMetal1
       bridges 10 um long every 20 um and to the rail's TopMetal2 rows by TopVia2 arrays, so that no part of
       TopMetal1 is 30 um wide both ways. Side straps joined only through the TopMetal2 rows had raised the
       top's VDD drop to 0.80% (layout run 38, not kept); with the bridges the top drops 0.763% and 0.762%.
     - the top's whole sign-off run, which flagged all six straps on candidate 1.1 (layout run 37) and none on
       release 1.2 (layout run 40), where the part of the kit's extra rules that holds the slit rules found
       no marker

Review of ECO 1
---------------

The plan's section on ECO 1 (antenna take-out) was reviewed in the same way, against the scheduler, the port
and the partition as built, and gave E1 to E5. E6 came from working the put-back of the reviewed plan through
the partition's port while its specification was written. The ECO's runs combine a release test and an ECO
test in one simulation (``+test=NAME +eco1=NAME``), since the bench has twelve runs at most. For the same
reason tap_gain follows fractional in one run (``+then=tap_gain``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The scheduler takes the pass's tag from antenna 0. After a core reset every window tag is 0; antenna 0
       is taken out and antennas 1 to 3 fill windows of tag 9 (slot 4). The pass runs with slot 0's pilot and
       y state, every user is advanced round to slot 0 and written back, and all 192 correlations use the
       wrong code, in every later pass too. The tag rule's defaults fall back to antenna 0 as well.
     - high
     - The pass's tag, and the tag rule's defaults, come from the lowest-numbered antenna in the set.
     - ``eco1=tag_wrap``: antenna 0 out over a slot and a frame boundary, against the model
   * - E2
     - Closing an antenna that is out (ready low) parks the canceller on that stream without limit. A canceller
       that writes the four streams together then never completes the others' windows, so no pass starts. One
       that runs the streams apart delivers a stale first word at put-back whose tag ranks newest, and the good
       antennas' windows are abandoned for about 14 windows.
     - high
     - An antenna that is out drains: ready held high by a top register, no valid to the partition. At
       put-back its window is released before the port opens.
     - ``eco1=in_step``: one antenna out for 16 windows with an in-step canceller, then put back, with no
       window abandoned
   * - E3
     - The release reaches the partition two registers after the scheduler. Antenna 3, put back mid-pass with
       an empty window, would open at R+1, and its first word transfers at R+2, in the cycle the release lands,
       where the partition drops it. Its window then starts a window late, and the other antennas' windows of
       that tag are abandoned.
     - medium
     - The port opens three edges after the release edge.
     - ``eco1=sweep``: put-back at every edge from 10 before to 10 after a pass's release; the RTL's assertion
       that no word reaches a partition while its release is on the way, in every run
   * - E4
     - A pass abandoned for BIST returns the scheduler to idle with no release and no last tap. An antenna put
       back during that pass stays closed after BIST, cannot fill, and no pass starts until core reset.
     - medium
     - The set and every closure clear whenever the scheduler returns to idle by any path, and at core reset.
       A waiting antenna comes back in at the end of BIST.
     - ``eco1=bist``: a pass on three antennas, the fourth put back, BIST requested, passes resume on all four
   * - E5
     - Copying only the fan-in cones of changed registers misses the port gates, which end on a top output and
       a partition input pin. The routed database keeps res<a>_ready wired straight through, and equivalence
       with the patched RTL fails on eight endpoints.
     - medium
     - The change list is every compare point that differs, outputs and partition input pins included, and
       equivalence is proved on the ECO database before routing.
     - the equivalence check of the edited top ahead of its routing (seen to fail on release 1.3's routed
       netlist, 247 points, res1_ready among them), at commit b860855. Release 1.4 lays the top out anew from
       its RTL, so sign-off's equiv and rtl at cre_top judge the port gates as every other cell
   * - E6
     - The reviewed plan released a put-back antenna at once when no read was running, or at the pass's
       release. Put back while the others are part way through a window, or a few edges after a pass's
       release, its port opens after that window's first word; and a first word of the next window that its
       port drained, while out or waiting, is lost the same way. With a canceller that writes the four streams
       in step, the others fill and wait for a pass that needs the put-back antenna's window, which can never
       fill: the sector stops.
     - high
     - A waiting antenna drains every word but a first word, which it holds on its port, and comes back with
       that word, with its own release, at the first edge with no finger read running (at the pass's release
       if the others' windows are being read), or at the end of BIST (Interfaces of rohtang-cre, section
       Antenna take-out).
     - ``eco1=in_step`` and ``eco1=sweep``, with a canceller in step word by word

Sign-off's bench rules allow no reference into the design, so the cycle probes of ``advance_race`` and
``tap_stall`` (the advance's read, the commit and the write-back, and the assertion that a cancelled write-back
never reaches the table) run only in the project's own simulator runs (``make bench``), where the bench is built
with RTL_PROBES. Sign-off's runs of the same cases judge the outcome alone: the taps, the table read back at the
end and DISCARD_COUNT. On copies of the RTL with one cancel taken out, the run that aims at it failed in both
kinds (``advance_race`` without the advance's cancel, ``tap_stall`` without the presented tap's), while the
other run passed. The cycles, the failures and the old TAP's failure of ``tap_reset`` are recorded in
runs/review_cases.rst.
