rohtang-cre specification
=========================

rohtang-cre re-estimates every finger of a four-antenna WCDMA uplink sector between two
interference-cancellation stages. The canceller writes a fresh residual window for each antenna, the block
correlates each finger of each of 48 users against it over the DPCCH pilot field, restores the user's own signal,
refines the tap and the delay, and sends the result to the regenerator. The block is built in IHP SG13G2 as one
top level, ``cre_top``, holding four copies of one hardened partition, ``cre_antenna``, one per antenna.
The ports and registers are specified in Interfaces of rohtang-cre; this document gives the
architecture, the arithmetic, the floorplan and the clocking.

Main figures
------------

clk_core runs at 122.88 MHz (8.138 ns), 32 cycles per chip at 3.84 Mcps, so a slot of 2,560 chips is 81,920
cycles.

=============================  =========================================================================
Figure                         Derivation
=============================  =========================================================================
Window                         4,096 chips x 2 samples x 16 bits = 131,072 bits = four 512 x 64 banks
Stream word                    64 bits = 4 samples = 2 chips, so a window is 2,048 words
Bank row                       word w in bank w mod 4, row w div 4; a row of all four banks = 16 samples
                               = 8 consecutive chips
Finger                         6 pilot symbols x 256 chips = 1,536 chips = 192 cycles at 8 chips a cycle;
                               its span of 3,073 samples always covers 193 rows
Finger period                  200 cycles (193 reads and the gap to the next finger)
Pass                           192 fingers x 200 = 38,400 cycles
Window rewrite                 2,048 cycles, the four antennas in parallel
Pass with rewrite              2,048 + 38,400 + result latency (about 240) = about 40,690 of 40,960
                               (half a slot), so two passes fit in a slot
Correlation word               each descrambled chip is at most 128 + 128 = 256 in magnitude, and 1,536 x 256
                               = 393,216 < 2^19, so each part is 20 bits signed; three arms x I and Q = 120 bits,
                               returned in two 60-bit beats
Served delay                   pilot offset plus finger delay from half a chip to 2,560 chips, because the span
                               from m - 1 to m + 3,071 must lie in samples 0 to 8,191 (m = 2o + s)
BIST                           March C-, 10 operations a word: 5,120 cycles for a 512-word bank, all 19 macros
                               in parallel, about 5,200 cycles with the handshakes, against 30,000
=============================  =========================================================================

Units
-----

==============  ==============  ======================================================================
Level           Instance        Function
==============  ==============  ======================================================================
cre_antenna     u_write         stream into the window, bank and row addressing, window tag and full flag
                u_bank0..3      RM_IHPSG13_1P_512x64_c2_bm_bist behind the SRAM wrapper
                u_read          193 row reads a finger, all four banks at once
                u_align         joins two rows and picks the 17 samples of eight chips with early and late
                u_despread      descrambles eight chips by three arms
                u_accumulate    adder trees, symbol sums, pilot signs, six-symbol sums, the -j rotation
                u_mbist         March C- on the four banks, and the window clearing around BIST
cre_top         u_long_code     long code, eight chips a cycle, the per-slot y states and pilot bits, the
                                one-slot advance of a user's x state
                u_user_table    64 x 64 SRAM of code states, slots and pilot offsets
                u_finger_table  two 256 x 64 SRAMs of taps, delay, loop state and flags
                u_scheduler     window matching, pass start, finger walk, span check, issue, release, table
                                access and the host's commits
                u_tap_update    restore, powers, normalized error, delay loop, refined taps, output queue,
                                write-back
                u_registers     register port, its crossing into clk_core, the staging register
                u_jtag          IEEE 1149.1 TAP with the BIST registers
                u_mbist_top     BIST sequencing over the five engines and the top's own engines
==============  ==============  ======================================================================

Size
~~~~

The first estimate was 15,000 cells a partition and 14,000 in the top's own logic. The first synthesis at the
planned correlator width (commit 19352ea) gave 10,922 cells in the partition (2,332 registers) and 16,310 in the
top (3,079 registers), with registers kept as written and no scan. The estimate is therefore corrected to about
11,000 a partition and 16,300 in the top, or about 60,000 synthesized cells for the block. Placement with scan flops,
repair buffers and ties gave 13,109 and 19,585 cells, about 72,000 placed. The partition is smaller than first
thought because the correlator's adder trees work on sums and differences of 8-bit samples, and the top is larger
because the tap update's powers, divider and loop take more than allowed for.

The correlator width (chips a cycle) is a parameter, ``CORR_CHIPS``. It is 8, because two passes a slot need
8. Only 8 is built and simulated. At 4 each finger would take about 400 cycles and a pass would need a whole
slot, so only one refresh a slot would be possible.

SRAMs, clock gates, synchronizers and reset synchronizers are instantiated only through wrappers
(``cre_sram``, ``cre_clock_gate``, ``cre_sync``, ``cre_reset_sync``). Every macro has A_DLY tied high and its
mask inputs held high.

Data flow
---------

Windows and tags
~~~~~~~~~~~~~~~~

Each partition owns its window. u_write takes words from a first word on, drops res_ready as it takes word
2,047 and raises win_full, with the window's tag on win_tag. The tag names the slot (0 to 14) and the pass within
the slot (0 or 1) that the canceller meant the window for. Only a release from the scheduler clears win_full, so
a stalled stream or an early next window cannot mix two windows in the banks.

The scheduler starts a pass when all four windows are full and carry the same tag. When all four are full but
the tags differ, for example after a core reset cut one antenna's window, the windows older than the newest tag
are released and reported in STATUS, so that the canceller can send the newest window on those antennas. The
order of tags is taken modulo the 30 windows of a frame, with the newest tag being the one that is at most 14
windows ahead of each of the others.

A pass
~~~~~~

The scheduler walks fingers 0 to 191 in order, finger k of user u at index 4u + k. Entries of users 48 to 63
and of fingers 192 to 255 are never read by a pass. For each it reads the user
entry and the finger entry. An inactive user or a disabled finger is passed over and sends nothing. A user with no
enabled finger is not advanced. If the user's
slot differs from the window's slot, u_long_code advances the user's x state one slot at a time until they agree,
and the entry is written back. The advance comes before the span check, so the user of a finger that is
then skipped is advanced too. Because the window carries its slot, a lost pass or a reset spanning a slot
boundary costs nothing: the next window brings the code back into step.

From the delay tau and the pilot offset o, the scheduler forms the on-time sample point s and the first on-time
sample m (section Signal processing). A finger whose span leaves the window is not read. It is sent as a
not-refreshed tap with its stored values and keeps its entry. Any other finger is issued: the start, the first
sample and the slot's pilot bits go to all four partitions in one broadcast bundle, and u_long_code starts at the
user's x state and the slot's y state. The code, 16 bits a cycle, follows the start in the same bundle through
registers of equal depth, so the four partitions work in lockstep. A finger is issued every 200 cycles.

The partitions read their banks, align, descramble and accumulate, and return their correlations in the same
cycle. u_tap_update combines the four, forms the refined taps and the new delay, and offers the tap word on the
tap port. The finger entry is written back when the regenerator accepts the tap. The tap port may stall, but the
partitions cannot, so a finger is issued only when the two-entry output queue will have room when it returns.
A stall of S cycles delays the pass by S cycles.

Once the last finger's rows have been read, the scheduler releases all four windows, and the canceller can write
the next ones while the last results finish.

Host table writes
~~~~~~~~~~~~~~~~~

The host writes a table entry through a 128-bit staging register and a command that writes the whole entry in
one cycle, both finger SRAMs together. A host commit to a finger that is in flight (read for the pass, tap not yet
accepted) wins: the finger's result is dropped and never written back. A commit to a user drops the results of
that user's fingers in flight and cancels an advance write-back that read the entry before the commit. A commit
that lands between the scheduler's read of an entry and the issue of that finger makes the scheduler read the
entry again. The outcomes are listed in Interfaces of rohtang-cre, section Requests that meet.

Latency
~~~~~~~

The latency from a partition's last pilot read to the refined tap at the top's output is budgeted at 33 cycles,
against the architecture's 40.

=========================================  ======
Stage                                      Cycles
=========================================  ======
SRAM read and capture register             2
alignment                                  2
descramble                                 1
adder tree, symbol and pilot accumulation  4
partition output register, two beats       2
top-level transport                        2
tap restore, powers, antenna sum           5
normalization                              10
loop filter, tap and delay update          4
output register                            1
total                                      33
=========================================  ======

Signal processing
-----------------


This section defines the arithmetic exactly, because the reference model and
the RTL must agree bit for bit. Chip k of a finger counts from the first chip
of the user's slot, where the DPCCH pilot field starts, and runs from 0 to
1,535 (six symbols of 256 chips).

Long code
~~~~~~~~~

The uplink long scrambling code follows 3GPP TS 25.213, Spreading and modulation (FDD), section 4.3.2.2.
Two 25-bit registers hold the x and y sequences. A step shifts each down by one:
``X'[j] = X[j+1]`` for j < 24, ``X'[24] = X[3] ^ X[0]``, and
``Y'[24] = Y[3] ^ Y[2] ^ Y[1] ^ Y[0]``. At the start of a frame, X holds the
24-bit code number in bits 23:0 and a 1 in bit 24, and Y holds all ones.

With X and Y at chip k, the code bits of that chip are

* ``z1(k) = X[0] ^ Y[0]``
* ``z2(k) = X[4] ^ X[7] ^ X[18] ^ Y[4] ^ Y[6] ^ Y[17]``, which is the second
  code, 16,777,232 chips later, by the shift-and-add property.

For descrambling, each chip gets two bits, where 1 stands for -1:

* ``a(k) = z1(k)``
* ``b(k) = z1(k) ^ (k mod 2) ^ z2(2*floor(k/2))``

so that the code chip is ``(-1)^a + j (-1)^b``.

The user entry holds X at the first chip of the user's current slot. Y at the
start of slot n is the frame-start Y stepped 2,560 n times, a constant per slot
(15 values). Advancing a user by one slot multiplies X by the matrix of 2,560
steps, except from slot 14, where X is multiplied by the matrix of
2^25 - 1 - 35,840 steps, which returns it to the frame start, and the slot
number becomes 0. The x polynomial is primitive, so the x sequence repeats every
2^25 - 1 chips and this is exact.

Pilot pattern
~~~~~~~~~~~~~

The slot's six pilot bits (``Npilot = 6``), bit 0 first:

====  ======  ====  ======  ====  ======
Slot  Bits    Slot  Bits    Slot  Bits
====  ======  ====  ======  ====  ======
0     111110  5     111110  10    101101
1     100110  6     111100  11    110111
2     101101  7     110100  12    110100
3     100100  8     101110  13    100111
4     110101  9     111111  14    100111
====  ======  ====  ======  ====  ======

A pilot bit of 1 stands for -1, the usual mapping of binary 0 to +1.

Window and sample positions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window holds samples 0 to 8,191, two per chip. For a finger with delay tau
(eighth chips) of a user with pilot offset o (chips), the on-time sample point
is ``s = floor((tau + 2) / 4)`` half chips after the user's slot start, so
``d = tau - 4s`` lies in -2 to 1. Chip k then takes

* early sample ``m + 2k - 1``, on-time ``m + 2k``, late ``m + 2k + 1``,
  with ``m = 2o + s``.

The span from ``m - 1`` to ``m + 3071`` must lie in 0 to 8,191, or the finger is
skipped. Rows of the banks hold 16 samples, so the span always covers 193 rows.

Correlation
~~~~~~~~~~~

For a sample r = rI + j rQ (8-bit signed parts) and code bits a, b, with
``A = (-1)^a`` and ``B = (-1)^b``, the descrambled chip is

* ``u = rI A + rQ B`` (real part)
* ``v = rQ A - rI B`` (imaginary part)

Symbol n of an arm sums u and v over chips 256n to 256n+255. With ``P(n)`` the
sign of pilot bit n, the arm's correlation is

* ``I = sum over n of P(n) * V(n)``
* ``Q = - sum over n of P(n) * U(n)``

which multiplies by -j, because the DPCCH rides on the Q branch. Each part is a
20-bit signed value (1,536 times 256 is under 2^19). The three arms are early
(E), on-time (O) and late (L).

Tap update
~~~~~~~~~~

For each antenna, the previous tap h (12-bit signed parts, from the finger
entry) is added back to all three arms, scaled by the pulse autocorrelation
``R`` at the arm's offset from tau:

* offsets in eighth chips: early ``-4 - d``, on-time ``-d``, late ``4 - d``
* ``X' = X + 2 h R(|offset|)`` for the I and Q parts alike (21-bit signed)
* ``R(0..6) = 128, 125, 115, 100, 81, 59, 37``, the raised cosine with
  roll-off 0.22 in units of 1/128.

Powers use the top bits: ``q = X' >>> 9`` (12-bit signed) and
``pow = qI^2 + qQ^2``. Summed over the four antennas, ``PE`` is the early
power and ``PL`` the late power. The normalized error is

* ``e = 0`` if ``PE + PL = 0``, else
  ``e = sign(PL - PE) * floor(|PL - PE| * 256 / (PL + PE))``, from -256 to 256.

The loop works in sixteenths of an eighth chip:

* ``err = 16 (4s - tau) + ((48 e) >>> 8)``
* ``nu' = sat12(nu + (err >>> 3))``
* ``tau' = max(2, min(tau + ((err + nu' + 16) >>> 5), taumax))`` with
  ``taumax = 4 (5120 - 2o) + 1``, computed signed
* ``lock = 1`` when ``-8 <= err <= 8``

The tap is the path's complex gain at the delay tau, the h whose ``2 h R(|d|)``
the restore adds to the on-time arm. The refined tap of each antenna is
therefore the restored on-time arm divided by ``2 R(|d|)``, for the I and Q
parts:

* ``h' = sat12((O' K(|d|) + 2^22) >>> 23)``
* ``K(0..2) = 32768, 33554, 36472``, that is ``2^22 / R(|d|)`` rounded to the
  nearest integer, so that ``K(0)`` gives ``(O' + 128) >>> 8``. K(1) and K(2)
  lie just under ``2^22 / R``, so a quotient of exactly half a unit rounds down
  at |d| = 1 and 2 and up at d = 0.

Here ``>>>`` is an arithmetic shift (rounding towards minus infinity) and
``sat12`` clamps to -2,048 to 2,047. A path that the regenerator removed
exactly leaves ``O' = 2 h R(|d|)``, and h' is h again at every tau. The finger
entry is written back with the new taps, tau', nu' and lock, and its enable bit
unchanged.

Clocks, resets and modes
------------------------

========  ===================================  ==========================
Clock     Period                               Use
========  ===================================  ==========================
clk_core  8.138 ns (40 ns in shift, capture)   datapath, tables, BIST
clk_reg   32.552 ns (40 ns in shift, capture)  register port
tck       50 ns in every mode                  TAP
========  ===================================  ==========================

In func and bist the three clocks are asynchronous to each other. Every crossing and asynchronous input is
bounded at 8.0 ns by set_max_delay with the hold check removed. The register port crosses by a four-phase
request and acknowledge with two-flop synchronizers and held data, and the BIST start and done cross between tck
and clk_core the same way. In shift and capture the tester drives clk_core and clk_reg in phase from one source
at 40 ns, so they are timed as one synchronous pair, and the lockup latches between them get setup and hold
checks. tck stays asynchronous in every mode.

Each clock has its own reset, asserted asynchronously and released through a reset synchronizer. Each
partition synchronizes rst_core_n itself. In scan_mode the synchronizers pass the reset straight through, so that
the tester controls it. The synchronizers that bring the register port's acknowledge into clk_reg and BIST done
into tck are also cleared by rst_core_n (the TAP's outside scan_mode only), through a reset synchronizer of their
own in that clock, so that a level the core raised before its reset never reaches the other side. What each
reset alone does is given in Interfaces of rohtang-cre, section Resets.

=======  =========  =======  =============================================
Mode     scan_mode  scan_en  Clocks
=======  =========  =======  =============================================
func     0          0        functional periods
bist     0          0        functional periods, BIST started from the TAP
shift    1          1        clk_core and clk_reg at 40 ns, tck at 50 ns
capture  1          0        as shift
=======  =========  =======  =============================================

BIST is entered only from idle. The scheduler issues no further finger, the fingers in flight finish, and
then the engines start. While BIST runs, res_ready is low. The SRAM wrappers hold both enables low for one cycle
on each side of every A_BIST_EN edge, as the macro's datasheet asks (the kit's SRAM datasheet of
RM_IHPSG13_1P_512x64_c2_bm_bist, section Operation Tables); the macro's Liberty has no arc on A_BIST_EN,
so an assertion in the wrapper checks the rule in every simulation. After BIST the windows are empty and
STATUS.invalid marks the tables, which March C- has overwritten, until the host rewrites them. In scan_mode the
wrappers force both enables low and A_BIST_EN to 0.

Floorplan
---------

Partition
~~~~~~~~~

The four strips (784.48 by 191.34 um each) sit in two rows facing one central band. Banks 0 and 1 are in the
north row at R0 with their pins facing south, banks 2 and 3 in the south row at MX with their pins facing north.
All logic is in the band, with the SRAM capture registers under the pins and the alignment at the centre. Metal1
to Metal4 are blocked over the strips, so an 80 um gap is left between the two strips of each row. The north gap
brings the 72 res_* pins from the north edge, and the south gap carries the other ports (about 120 pins) to the
south edge on Metal2 and Metal4.

.. image:: images/cre_antenna_final.png
   :width: 600
   :alt: routed cre_antenna: four SRAM strips in two rows facing the central band of logic

The routed partition (layout run 13, rebuilt byte for byte since): banks 0 and 1 in the north row, banks 2 and 3
mirrored in the south row, all logic in the band between them, the stream pins in the north gap and every other
port in the south gap.

Utilization is the standard-cell area (without fill and decap) over the core area less the macro footprints,
measured on the layout by the project's own script. The target is 53% within one point. The outline follows from
the synthesized area: with A cells' area after synthesis and about 15% added by the tree and repair, the free area
is 1.15 A / 0.53, the width is two strips and the gap plus margins (about 1,670 um), and the band takes the rest of
the height. Sign-off's own utilisation figure counts the macros too and is not the target's figure. The outline is
a first floorplan; the frozen outline is set from the growth measured on the first routed pass.

Top
~~~

The partitions sit in a row, P0 to P3 from west to east, with channels of at most 50 um. The partition pitch is
the partition's width plus 50 um rounded down to the 0.48 um site grid, 1,720.32 um, so each channel is 49.92 um.
The outline is 5:1, so a row of about 6,830 um gives a die of 6,852.96 by 1,370.59 um. A north band of about 60 um carries the residual ports
straight down into each partition's north gap. The south band, about 600 um, holds all of the top's logic and
its three table strips near the centre, below the boundary of P1 and P2, clear of the partitions' south pins and
of the tap port. The top routes over a partition only on TopMetal1 between the partition's straps, so the
broadcast and the correlation returns run along the south band. The longest return, from P0, is about 2.6 mm,
about 1.6 ns buffered at the slow corner, inside the top's 5.0 ns share. The register port, TAP, scan ports,
clk_reg and rst_reg_n are on the west edge; the tap port, clk_core and rst_core_n at the centre of the south edge.

Timing budgets
--------------

The SRAM's clock-to-output is 6.48 ns at the slow corner, 6.8 ns with the 5% derate. With 0.25 ns uncertainty
and a scan flop's setup, about 0.8 ns is left for wire and skew, so each data output goes straight into a capture
flop placed under its pin, and the macro's clock must not arrive later than the capture flops'. The same holds in
the top for the table reads.

Every partition port other than the clock, the reset and the static test inputs is registered at the boundary.
The partition's constraints give 4.0 ns outside to res_* (3.3 ns at the top's pins plus the short wire) and 5.0
ns outside to bc_*, win_*, corr_* and mbist_*, which leaves 3.1 ns inside. A top-level path is therefore one flop to
one flop over at most 2.6 mm. If placed timing shows one that does not fit, a register stage is added at the same
depth for all four partitions and the latency table is updated.

Power
-----

Power at the typical corner is estimated at about 310 mW, of which the sixteen banks reading every cycle take
180 mW. The static drop limit of 2% per rail at 1.25 times the workload's power is shared equally, 1.0% to the
top and 1.0% to the partition. Drop scales with current, so each level's limit at the workload's own power is
0.8%. The workload is the sustained one: sign-off counts the activity of the workload run's pass alone, from
its first residual word to its last tap, where the banks read in 93% of the cycles. Averaged over the whole
run, with the bring-up and the table loading around the pass, the power came out at 105.5 mW against the
pass's 275.8 mW (release 1.2; 275.2 mW on layout run 37).

The partition's grid has Metal5 straps, which also cross the SRAMs' Metal4 supply pins, and TopMetal1 straps of
10 um at a 75.6 um pitch a rail, which are its supply pins. They run up the partition row beside the channels'
straps and so carry part of the top's current too. The top's grid uses TopMetal1 and TopMetal2, and TopMetal2 carries no signals, so it
is a mesh of 15 um straps at a 50 um pitch a rail over the whole die, partitions included, tied to every
TopMetal1 strap that it crosses. Pairs of 20 um TopMetal1 straps stand in every channel and across both bands.
VDDARRAY is joined to VDD.

Each rail (VDD, VSS) is fed by six taps on TopMetal2, three along each long edge, one in each channel between
the partitions. The channel's TopMetal1 pair is the way down from the taps: between the partitions its two
straps are widened outwards to 34 um, VSS on the west and VDD on the east, each by a 12 um side strap 2 um
beside the 20 um grid strap, joined to it by TopMetal1 bridges 10 um long every 20 um and by TopVia2 arrays to
the rail's TopMetal2 rows, so that no TopMetal1 is over 30 um wide both ways (the kit's Slt.c.TM1 asks for
slits beyond that; design review S9). Each rail's tap is the end of a
19.3 um TopMetal2 stub that runs 200 um in from the edge along the rail's own strap, with TopVia2 arrays onto it
at every strap row that it crosses. A channel's two stubs stand 5 um apart (the kit's TM2.bR), and the other
rail's TopMetal2 straps are cut 2.5 um clear of a stub. Between the partitions each rail row of a channel strap
reaches it through three stacks, 6.5 um apart, since one stack of two cuts a via layer left a busy row of channel
cells 3.4 mV below its strap. With about 230 mA a rail on the pass, the top's own drop is 0.60% on both rails
(layout run 41). Most of it builds up along the channel straps inside the partition row; with 2.2 um straps in
the partitions it was 0.763% and 0.762% (layout run 40). Taps at one sixth, one half and
five sixths of the length that reached the grid through one TopMetal2 strap each left 1.43% on the same load,
because the current then spread from a point through TopMetal2 alone. Full-height TopMetal2 spines from the taps
were tried too, but a spine of one rail cuts every strap of the other, and on one layer half of each rail's
strap pieces then reach a spine from one end only (0.83%). The straps also run out to the west and east edges.

Test
----

Every flop on clk_core and clk_reg is a scan flop, in 16 chains. Chain i starts at scan_in[i] on the west edge,
runs through a first segment of the top's flops, crosses into partition i div 4 as its chain i mod 4, runs through
a second segment of the top's flops, and ends at scan_out[i]. Each chain holds a sixteenth of the top's flops and
a quarter of one partition's, so the lengths match within 2% when each level balances its own segments. With 2,332
flops in a partition (four chains of 583) and 2,981 scan flops in the top, a chain holds 583 + 186 or 187 = 769 or
770 flops (layout runs 27 to 37, releases 1.0 and 1.1 among them). A chain ends on a rising-edge flop, never on a
lockup latch, whose falling-edge launch would leave 3.75 ns for up to 6.3 mm back to the west edge. The chains are
ordered by placement within each segment. A lockup latch sits at every crossing between clk_core and clk_reg and
between a partition and the top, in both directions. The TAP's registers are not on the chains, because the TAP
controls BIST and must keep working while the chains shift. Clock gates gate the correlator pipeline and the
registers around the tables, with their test enable on scan_en.

Memory BIST runs March C- through each macro's own BIST port. The five engines (one per partition and the top's
own for its three tables) run in parallel, started and read through the TAP; only start, done and one fail bit
per macro travel the length of the block.

Frozen outlines
---------------

The first routed pass of the partition grew its cells by 11.4% from the scan netlist through the tree, the
repairs and the port buffers, so the outline leaves 12% for that growth over the scan netlist's area. With the
width of two strips and the gap fixed, the band then comes out at about 280 um, and the routed partition
measures 52.9% by the definition above (layout run 13), inside 53 +- 1.

=============  ==========================  ===========  ===================================================
Level          Die (um)                    Area (mm2)   Derivation
=============  ==========================  ===========  ===================================================
cre_antenna    1,670.40 x 684.18           1.143        two strips and the 80 um gap across; band height
                                                        from 53% after 12% growth
cre_top        6,854.40 x 1,370.88         9.397        four partitions and three 50 um channels across;
                                                        height one fifth of the width (5:1)
=============  ==========================  ===========  ===================================================

The frozen outlines are maxima. The top as built has channels of 49.92 um, since a channel may be at most 50 um
and the pitch rounds down to the site grid, and so measures 6,852.96 by 1,370.59 um (9.393 mm2), inside its
frozen outline. The core is 0.48 um wider than the row of partitions, since the last partition's width is
rounded up to whole sites.

The top's south band takes what the 5:1 outline leaves below the partitions and the 60 um north band, about
600 um.

Change after release 1.3: antenna take-out (ECO 1)
--------------------------------------------------

A sector must keep running when one receive path fails, and the same block must serve two-antenna sectors. In
release 1.3 a pass starts only when all four windows are full with one tag, so a single silent antenna stops
every finger of the sector. ECO 1 lets the host take antennas out through CONTROL bits 7:4. What the host and the
canceller see is given in Interfaces of rohtang-cre, section Antenna take-out. Release 1.4 is release 1.3 with
ECO 1. The partitions, their GDS and their views do not change, so an antenna that is out keeps correlating and
keeps drawing its power. Saving that power needs a change in the return timing and is not part of ECO 1.

What changes
~~~~~~~~~~~~

=================  ==========================================================================================
Unit               Change
=================  ==========================================================================================
u_registers        ``antenna_off[3:0]`` in CONTROL bits 7:4, cleared by core reset, read back with run.
u_scheduler        A register ``in[3:0]`` of the antennas in the sector, set by core reset. It clears one edge
                   after ``antenna_off`` sets. A waiting antenna comes back in, with its own release, when a
                   first word is held on its port and no finger read is running, and at the end of BIST. The pass start, the tag rule and its defaults read ``in``, the pass's tag comes from the
                   lowest-numbered antenna in, and ``pass_set[3:0]`` holds ``in`` from the pass start until the
                   scheduler is idle again.
cre_top            One port gate per antenna: ready = (partition ready AND open) OR (drain AND NOT (wait AND
                   res<a>_first)), and the partition's valid = res<a>_valid AND open. ``drain`` is a register
                   that follows NOT ``in``, ``wait`` one that is set while the antenna is neither in nor out,
                   and ``open`` one that rises three edges after ``in`` rises and falls one edge after it falls.
                   A register notes a first word held at a waiting port, for the scheduler.
                   The near stage of the correlation transport takes zero for an antenna outside the set.
u_tap_update       The restore factor of an antenna outside the set is zero.
=================  ==========================================================================================

Zeroing the correlation and the restore factor of an antenna outside the set zeroes all six of its lanes: the
early and late arms restore to 0, and the on-time arm's O' of 0 scales to a tap of 0. Its powers are then
zero, so PE and PL are summed over the set only, and its taps leave as zero and are written back as zero. The
restore products are worked out while the finger's correlation is outstanding, inside the pass, so the set is
stable whenever the factor is formed.

The port gate adds one AND-OR gate between the partition's registered ready and res<a>_ready, which has about
0.7 ns of its budget left after the partition's clock-to-output, and one AND gate before the partition's
registered valid, which has about 5.2 ns. The hold of a first word at a waiting port adds a path from
res<a>_first to res<a>_ready, which has the period less both port budgets, about 1.3 ns, for two gates
between neighbouring pins. With valid gated by the same register as ready, the port and the partition count
the same transfers.

Review of the change
~~~~~~~~~~~~~~~~~~~~

The change was reviewed against the built scheduler, port and partition before its RTL was written (design
review of the plan, rows E1 to E6). E6 changed the put-back rule. A put-back antenna that opened at once while
the others were part way through a window would miss that window's first word. With a canceller that writes the
four streams in step the others then fill, and wait for a pass that needs the put-back antenna's window, which
can never fill. The same happens when the antenna comes back at a pass's release after its stream's first
word of the next window was drained, and when a canceller in step word by word offers that first word before
the release. A put-back antenna therefore drains all but first words, holds a first word on its port, and
comes back with it, with its own release, as soon as no finger read is running.

How it is built
~~~~~~~~~~~~~~~

Release 1.4 is laid out anew from its RTL, which holds the take-out, the refined tap of section Tap update and
trst_n's budget of half a TCK period in every mode. The partitions are release 1.3's, rebuilt from the same
RTL and flow, with the same netlist, DEF and GDS. The top goes through the flow of release 1.3 from synthesis,
with the same floorplan, grid, clock tree settings and margins. Release 1.5 lays the top out again with the same
flow, after the change to the reset of the acknowledge and done synchronizers.

Open points
-----------

* The pilot pattern above was typed from the pattern table for six pilot bits in 3GPP TS 25.211, Physical
  channels and mapping of transport channels onto physical channels (FDD), section 5.2.1. Its columns for bits
  1, 2, 4 and 5 have since been compared with the frame synchronization words C1 to C4 as published with the
  pattern (Pilot signals for synchronization and/or channel estimation, US 7,848,393, claim 1), which found bit
  4 of slot 5 wrong (design review S7), and each is an m-sequence of length 15 or its complement, as the model's
  self-check asserts. The table as a whole has still not been compared with the standard's own text here, and
  must be before tape-out.
* The block is built and signed off at CORR_CHIPS = 8. At 4 the RTL gives the model's taps in every pass run,
  but a pass no longer fits in half a slot (77,349 cycles, or 77,353 when its users advance a slot), and no
  layout was made at 4.
* The block is delivered without metal fill. Metal1 to Metal5 and TopMetal1 cover less than the kit's global
  minimum density (TopMetal1 22.2% against 25%), so the chip's fill must cover the block; the sign-off run has
  no density deck.
