Interfaces of rohtang-cre
=========================

This document gives what is seen at the ports and registers of ``cre_top`` and of
its partition ``cre_antenna``, in enough detail to verify the block from it. The
signal processing that turns a window into a refined tap is defined in the
rohtang-cre specification, section Signal processing. All times are in rising edges of the
named clock. A transfer on a valid/ready port happens at an edge where both are
high. Vectors are little-endian, and fields are listed from bit 0 upwards.

Top-level ports
---------------

=================  ======  ========  ==========================================
Port               Dir     Clock     Meaning
=================  ======  ========  ==========================================
clk_core           in      --        122.88 MHz datapath clock
rst_core_n         in      async     core reset, active low
clk_reg            in      --        30.72 MHz register-port clock
rst_reg_n          in      async     register-port reset, active low
res<a>_valid       in      clk_core  residual word offered, antenna a = 0..3
res<a>_ready       out     clk_core  residual word accepted at this edge
res<a>_first       in      clk_core  word 0 of a window
res<a>_tag[4:0]    in      clk_core  window tag, read with the first word
res<a>_data[63:0]  in      clk_core  four samples (two chips)
tap_valid          out     clk_core  refined tap offered
tap_ready          in      clk_core  regenerator takes the tap
tap_data[127:0]    out     clk_core  refined tap word
reg_req            in      clk_reg   request, four-phase
reg_ack            out     clk_reg   acknowledge, four-phase
reg_write          in      clk_reg   1 for a write
reg_addr[11:0]     in      clk_reg   byte address
reg_wdata[31:0]    in      clk_reg   write data
reg_rdata[31:0]    out     clk_reg   read data, valid while reg_ack is high
tck                in      --        TAP clock, 20 MHz
tms, tdi           in      tck       TAP inputs
tdo                out     tck       TAP output, from a rising-edge register
trst_n             in      async     TAP reset, active low
scan_mode          in      static    1 in scan shift and capture
scan_en            in      clk_core  1 while shifting
scan_in[15:0]      in      clk_core  chain inputs
scan_out[15:0]     out     clk_core  chain outputs
=================  ======  ========  ==========================================

Scan ports are connected only once the chains are stitched in the layout. In
the RTL every scan_in goes to its partition port and every scan_out is driven
by its partition, whose own scan outputs are tied low.

Residual stream
---------------

Each antenna has its own stream. A window is 2,048 words. Word ``w`` carries
samples ``4w`` to ``4w+3`` of the window, two samples per chip, and sample
``4w+i`` sits in bits ``16i+15:16i`` with its I part in the low byte and its Q
part in the high byte, both two's complement.

The first word of a window has ``res<a>_first`` high, and its ``res<a>_tag``
names the window: bits 4:1 hold the slot number (0 to 14) and bit 0 the pass
within the slot (0 or 1). The tag of the other words is not read. A word
offered stays on the port, with ``res<a>_first`` and ``res<a>_tag``, until it is
taken. Only a core reset or BIST lets the canceller withdraw it.

``res<a>_ready`` is a registered output. It is high while the partition can
take words, and falls at the edge that accepts word 2,047, so that no further
word is taken until the scheduler releases the window. A word accepted with
``res<a>_first`` high always becomes word 0 of a new window, even in the middle
of one; the words already taken for the old window are abandoned. Words accepted
while the partition waits for a first word (after reset, after BIST, after a
release) are discarded. ``res<a>_ready`` is low while the core is in reset,
during BIST, and while ``win_full`` is high.

The tap port
------------

``tap_valid`` rises when a refined tap is ready, and ``tap_data`` holds still
until the edge where ``tap_ready`` is high. Taps of a pass leave in finger
order. The output queue holds two taps. A stall of the tap port delays the
pass by its length and loses nothing.

===========  ============================================================
Bits         Field
===========  ============================================================
11:0         tap of antenna 0, I
23:12        tap of antenna 0, Q
35:24        antenna 1, I
47:36        antenna 1, Q
59:48        antenna 2, I
71:60        antenna 2, Q
83:72        antenna 3, I
95:84        antenna 3, Q
111:96       delay in eighth chips
117:112      user, 0 to 47
119:118      finger within the user, 0 to 3
120          lock
121          not refreshed (the finger's span left the window)
126:122      tag of the window that the pass read
127          0
===========  ============================================================

A tap is the path's complex gain at its delay, in signed 12-bit parts. The
delay and lock of a refreshed finger are the refined ones, the same values that
are written back to its entry. A finger that was skipped because its span left
the window is sent with bit 121 set and with the taps, delay and lock flag that
the finger table holds. A finger whose user is inactive, or which is disabled,
is not read and sends nothing.

Register port
-------------

The port follows a four-phase handshake on clk_reg. The host drives
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds
all of them until it sees ``reg_ack``. The block performs the access in the
core domain, drives ``reg_rdata``, and raises ``reg_ack``. The host then lowers
``reg_req``, and the block lowers ``reg_ack``. A new request may start once
``reg_ack`` is low. A write has taken effect in the core domain when
``reg_ack`` rises. While the core is in reset, requests wait; ``reg_ack`` does
not rise until the core is out of reset and the access is done.

Addresses are byte addresses of 32-bit registers. Addresses that are not listed
read as zero and ignore writes. Bits that are not listed read as zero and ignore
writes, and COMMAND reads as zero.

=======  ==============  ====  ==================================================
Address  Name            Type  Contents
=======  ==============  ====  ==================================================
0x000    ID              RO    0x43524501
0x004    CONTROL         RW    bit 0 run: the scheduler may start passes;
                               bits 7:4 antenna_off from release 1.4 (section
                               Antenna take-out)
0x008    STATUS          RW    see below
0x010    STAGE0          RW    staging bits 31:0
0x014    STAGE1          RW    staging bits 63:32
0x018    STAGE2          RW    staging bits 95:64
0x01C    STAGE3          RW    staging bits 127:96
0x020    COMMAND         WO    table access, see below
0x024    PASS_COUNT      RO    passes completed since core reset, 16 bits
0x028    SKIP_COUNT      RO    fingers skipped (span) in the running or last
                               pass, cleared when a pass starts, 8 bits
0x02C    DISCARD_COUNT   RO    results discarded by commits since core reset, 16 bits
=======  ==============  ====  ==================================================

STATUS fields:

=====  ===========  ====  =======================================================
Bits   Name         Type  Meaning
=====  ===========  ====  =======================================================
0      invalid      W1C   tables not yet confirmed by the host; set by core reset,
                          and by BIST as done falls
1      busy         RO    a pass is running
2      bist         RO    1 from the request until done falls after run = 0, and
                          res<a>_ready of an antenna in is low from the start of
                          March C- until then
3      abandoned    W1C   the tag rule released a window without a pass
8:4    aband_tag    RO    tag of the last window that the tag rule released
15:12  aband_mask   RO    antennas released with that tag, cleared with bit 3 (see below)
=====  ===========  ====  =======================================================

While STATUS.abandoned is set, a release whose tag equals aband_tag adds its
antennas to aband_mask. A release with another tag, or the first one after bit 3
is cleared, replaces both fields.

COMMAND fields: bits 7:0 give the table index, bits 9:8 the operation.

==  ============  ============================================================
Op  Name          Action
==  ============  ============================================================
0   write user    staging bits 63:0 go to user entry ``index`` (0 to 63)
1   write finger  staging bits 127:0 go to finger entry ``index`` (0 to 255),
                  both finger SRAMs in the same cycle
2   read user     user entry ``index`` is loaded into staging bits 63:0, and
                  bits 127:64 keep their value
3   read finger   finger entry ``index`` is loaded into staging bits 127:0
==  ============  ============================================================

A write command leaves the staging register as it is.

The staging register, the control and status registers and the counters are
in the core domain, so they survive a register-port reset.

Table entries
-------------

User entry, 64 bits, one per user (0 to 47 are scheduled):

=======  ===================================================================
Bits     Field
=======  ===================================================================
24:0     x state of the long code at the first chip of the user's slot,
         bit j holding x(n+j)
28:25    slot number, 0 to 14
40:29    pilot offset o: chip of the window where the user's slot starts
41       active
63:42    0
=======  ===================================================================

Finger entry, 128 bits, index 4u+k for finger k of user u. The first finger
SRAM holds bits 63:0 and the second bits 127:64.

=======  ===================================================================
Bits     Field
=======  ===================================================================
95:0     the four complex taps (gains at tau), laid out as in the tap word
111:96   delay tau in eighth chips, unsigned
123:112  loop integrator nu, signed, in sixteenths of an eighth chip
124      lock
125      enable
127:126  0
=======  ===================================================================

Requests that meet
------------------

=============================================  =====================================================
Case                                           Outcome
=============================================  =====================================================
Finger write while the finger is in flight     The commit wins. The finger's write-back is
(read for a pass, or skipped for its span,     cancelled and its tap is dropped. If the tap is
and its tap not yet accepted)                  already presented on the port it is completed
                                               unchanged, but it is still not written back.
                                               DISCARD_COUNT counts the finger.
User write while a finger of that user is in   The commit wins. Every finger of that user in
flight, or while its slot advance is pending   flight is treated as above, and a slot-advance
                                               write-back that read the entry before the commit
                                               is cancelled. Later fingers read the new entry.
Finger or user write to an idle entry          Takes effect at once; order against the
                                               scheduler is free, because nothing is in flight.
Host read against a write-back                 Order is free: the read returns the entry before
                                               or after the write-back, never a mixture.
Window offered while a pass runs               Not accepted: ``res<a>_ready`` is low while
                                               ``win_full`` is high. Accepted once the pass has
                                               read its last finger and released the window.
Windows full with differing tags               No pass starts. The windows whose tag is older
                                               than the newest are released one tag at a time,
                                               the tag of the lowest-numbered such antenna
                                               first, whatever run and STATUS.invalid are.
                                               STATUS records the tag and antennas.
BIST requested during a pass                   The scheduler issues no further finger. Fingers
                                               in flight finish and their taps are sent (waiting
                                               for the tap port). Then BIST runs. The pass is
                                               abandoned and the windows are cleared.
Tap port stalled                               The scheduler issues a finger only when the output
                                               queue will have room when its result returns, so
                                               nothing is lost; the pass takes longer.
=============================================  =====================================================

Antenna take-out
----------------

From release 1.4 (release 1.3 with ECO 1) the host can take antennas out of the
sector, so that a sector keeps running when one receive path fails and the same
block serves two-antenna sectors. Release 1.3 reads bits 7:4 of CONTROL as zero
and behaves as if all four were always in. Partitions, their ports and their
power do not change: an antenna that is out keeps correlating in lockstep with
the others, and partition 0's ``corr_valid`` still times every return.

CONTROL bits 7:4 are ``antenna_off[3:0]``, read-write, cleared by core reset.
Bit 4+a set takes antenna a out. A write of 0x1 (run only) keeps all four in,
so host software written for release 1.3 sees no change.

Each antenna is in one of three states, all cleared to *in* by core reset.

=========  =================================================================
State      Meaning
=========  =================================================================
in         The antenna takes part in passes. Its port behaves as in release
           1.3, apart from the two closed cycles after it comes in.
out        ``antenna_off[a]`` is set. The port drains.
waiting    ``antenna_off[a]`` is clear, but the antenna has not come back in
           yet. The port drains every word but a first word, which it holds.
=========  =================================================================

A draining port holds ``res<a>_ready`` high from a top register and passes no
valid to the partition, so every word offered is accepted and discarded. This
holds during BIST too. A canceller that writes the four streams in step is
therefore never held up by an antenna that is out. The streams are in step when
no port is offered word i+1 of a window before every port has taken word i. A waiting port drains in the
same way, except that ``res<a>_ready`` is low while ``res<a>_first`` is high:
the first word of a window stays on the port until the antenna comes back in,
and becomes word 0 of its first window then.

Timing, in clk_core edges. A CONTROL write takes effect at edge W (the edge
after which CONTROL reads the new value). When it sets ``antenna_off[a]``,
antenna a leaves the *in* state at edge W+1. Words accepted up to edge W+2 go
to the partition as before, and from edge W+3 on they are drained. When it
clears ``antenna_off[a]``, the antenna becomes *waiting* at edge W+1 and keeps
draining, and from the cycle after edge W+1 it holds a first word.

A waiting antenna comes back in with the first word of a window. If a first word
is offered on its port (``res<a>_valid`` and ``res<a>_first`` high) in the cycle
before edge F, the antenna comes back in at edge J, the first edge after F at
which the scheduler is between passes: idle and not starting a pass at that
edge, releasing windows of an older tag, issuing a pass's release (after the
pass's last reads) or finishing a pass. No BIST may be pending. While a pass
reads its windows, the first word therefore waits on the port until the edge
that issues the pass's release. The scheduler releases the antenna's window at
J with its own ``bc_release[a]``, and no pass starts within eight edges of it.
At the end of BIST every waiting antenna comes back in at once, since BIST has
cleared the windows, and its partition then waits for a first word.

``antenna_off[a]`` must be clear in the cycle before J. From J the antenna is
in. In the cycle before edge J+1 the port still holds the first word,
``res<a>_ready`` is low in the two cycles before edges J+2 and J+3, and from
edge J+3 it follows the partition's ready again, so the held first word reaches
the partition at edge J+4 or later and becomes word 0 of its first window. The
partition drops a first word that arrives in the cycle in which its release
lands (edge J+2), and the two closed cycles keep every word away from it until
the release has landed.

A waiting antenna comes back only on a first word, because its first window
must start with the others' next one. With a canceller that writes the four
streams in step, a port that opened part way through a window would leave the
antenna's window unfilled while the other antennas fill theirs and wait for a
pass that needs it, and the sector would stop. Holding the first word on the
port, rather than draining it, serves the same end: such a canceller offers word
0 of the next window while the other windows are still full, before the pass's
release, and a drained word 0 would be lost to the window that the antenna comes
back for. A first word drained while the antenna was still out is lost in the
same way, and the antenna then comes back with the window after it.

The hold is the one path from an input of the block to an output of it:
``res<a>_first`` reaches ``res<a>_ready`` through the port gate, inside the
two 3.3 ns budgets of the residual port.

Pass start. A pass starts when ``run`` is set, STATUS.invalid is clear, no BIST
is pending, at least one antenna is in, every antenna in has its window full,
and their tags are equal. The antennas in at the starting edge form the pass's
*set*, which holds until the scheduler returns to idle (after the pass's last
tap, when BIST abandons the pass, or at core reset), where it is cleared.

* The pass's tag (its slot, y state, pilot bits, user advance and tap-word bits
  126:122) is taken from the lowest-numbered antenna in the set.
* The tag rule of section Requests that meet applies among the antennas in
  only: when every antenna in holds a full window and their tags differ, the
  windows of antennas in whose tag is older than the newest among them are
  released and reported in STATUS. Where no tag is newer than all others, the
  lowest-numbered antenna in gives the default, as antenna 0 did before, and
  every window whose tag differs from it is released.
* No antenna in means no pass, and STATUS.busy stays low.

Taps. For a refreshed finger, the early and late powers PE and PL of the
early-late error are summed over the antennas in the set only, so the delay, the
loop integrator and lock rest on them. The taps of antennas outside the set are
sent as zero in the tap word and written back as zero. A finger skipped for its
span is sent with its stored values on every antenna, as before.

Release. A pass still releases all four windows after its last reads, whatever
its set.

Assertion. The RTL of release 1.4 checks that no word reaches a partition in
a cycle in which a release for it is on its way (issued by the scheduler or in
the top's broadcast register).

Requests that meet, antenna take-out:

=============================================  =====================================================
Case                                           Outcome
=============================================  =====================================================
Take-out mid-window                            Drained from W+3. The partial window stays in the
                                               partition until the next release. Passes start on
                                               the antennas in.
Put-back mid-window, another antenna in        Waiting, draining the rest of the window. The next
                                               window's first word waits on its port, and the
                                               antenna comes in with it at the next edge between
                                               passes (at the pass's release if the others' windows
                                               are being read), opens from J+3, and fills that window
                                               with the others. No window is abandoned when the
                                               streams run in step. A put-back stream that leads
                                               the others comes in with its next window at once,
                                               and the tag rule then releases the other antennas'
                                               current windows.
Put-back with no antenna in                    It comes in with the first word offered to it, its
                                               window released at J, and a pass starts on it once
                                               its window is full.
Take-out mid-pass                              The set does not change: the antenna's tap is still
                                               refined from its window in this pass. It drains from
                                               W+3, and its window is released with the others.
Put-back mid-pass                              Outside the running pass's set, so its taps in this
                                               pass are zero. A first word already on its port comes
                                               in at the pass's release edge and opens at J+3 with
                                               the others. If its stream's first word was drained
                                               while it was still out, it comes in with the window
                                               after.
Put-back between a pass's release and its      No read is running, so it comes in two edges after a
last tap, or at the release edge               first word is offered to it.
Take-out between a pass's release and its      The remaining taps of the pass keep the set. The
last tap                                       antenna drains from W+3.
Take-out or put-back during BIST               Out and waiting antennas drain through BIST, a waiting
                                               one holding a first word. At the end of BIST every
                                               antenna not out is in, and opens three edges later.
BIST requested during a pass with an antenna   The pass is abandoned as before, its set is cleared,
waiting                                        and the waiting antenna comes in at the end of BIST.
Put-back with a stale full window              The window is released when the antenna comes in, and
                                               no pass reads it.
All four out                                   No pass starts, the four ports drain, STATUS.busy is
                                               low. An antenna put back comes in with the first word
                                               offered to it.
Access right after core reset                  CONTROL reads 0: all four in, none draining. Ports
                                               stay low until two edges after the reset's release,
                                               as before.
=============================================  =====================================================

Resets
------

Each reset is asserted asynchronously and released through a two-stage reset
synchronizer in its own domain; each partition synchronizes rst_core_n itself.

``rst_core_n`` alone clears the partitions' window state, the scheduler, the
tap update and its queue, the BIST sequencer and every core-domain register.
``res<a>_ready`` and ``tap_valid`` are low from the assertion until two
clk_core edges after the release, and the partitions then wait for a first
word. The table SRAMs keep their contents, and STATUS.invalid is set, so no
pass starts until the host clears it (after checking or rewriting the tables).
A register request made during the reset waits and is served afterwards. So is a
request still unanswered when the reset asserts, even if it had taken effect, so
a table write cut by the reset writes the cleared staging register: ``reg_ack``
stays low from the assertion, and the request is performed again once the core
is out of reset. The TAP reads MBIST_STAT done as 0 from the assertion of
``rst_core_n`` until BIST is done again.

``rst_reg_n`` alone clears the register port's clk_reg side: ``reg_ack`` is low
from the assertion until a request is served after the release. The clk_reg side
leaves reset at the second rising edge of clk_reg after ``rst_reg_n`` rises, so
``reg_req`` is taken from the third edge on. A request cut
by the reset may or may not have taken effect, and the host repeats it. The
core domain and its registers are not affected.

``trst_n`` alone resets the TAP controller to Test-Logic-Reset with IDCODE in
the instruction register and clears the BIST run bit. A BIST already running
finishes, but its result is not kept for the TAP, which then reads done as 0.
The release reaches the controller, the instruction register and the run bit
directly, with no synchronizer. The driver holds tms high while ``trst_n``
rises, as IEEE 1149.1 asks, so Test-Logic-Reset is the controller's next state
whether or not the first rising edge of tck sees the release, and the driver
may move the controller from that first edge on. ``trst_n`` is timed against
tck like tms, with its recovery and removal checked in every mode.

A core reset during BIST ends it at once, so A_BIST_EN falls while a macro may
be enabled, against the macro's rule. The contents of the macros are undefined
afterwards, as they are after any BIST, and STATUS.invalid is set. If MBIST_CTRL
run is still 1 at the release, BIST starts again from the beginning. The ports
open as after any core reset and close again seven edges after they open, words
taken in those edges are discarded, and done rises 5,136 clk_core cycles after
the release, to be read at the TAP's next Capture-DR of MBIST_STAT.

TAP
---

The TAP follows IEEE Standard Test Access Port and Boundary-Scan Architecture
(IEEE 1149.1) with a 4-bit instruction register, which captures
0001. ``tdo`` is driven by a register clocked on the rising edge of ``tck``
and is read by the next device on the following rising edge, as with a
standard TAP.

===========  ====  ============================================================
Instruction  Code  Data register
===========  ====  ============================================================
IDCODE       0001  32 bits, 0x00000001 until a number is assigned at integration
MBIST_CTRL   1000  1 bit, run; Capture-DR loads it, Update-DR writes it
MBIST_STAT   1001  20 bits: bit 0 done, bits 19:1 fail per macro
BYPASS       1111  1 bit; every other code selects it too
===========  ====  ============================================================

Writing run = 1 asks for memory BIST. The request crosses into clk_core by a
four-phase handshake. The block drains (see above), runs March C- on all 19
macros in parallel, and raises done, which crosses back. The fail bits are
valid while done reads 1. Writing run = 0 ends the handshake, and done falls.
After BIST the windows are empty and STATUS.invalid is set. With no pass
running, done rises within 5,320 clk_core cycles of the Update-DR that writes
run = 1 (5,120 for March C- on the 512-word banks, the rest for the handshakes). The macro order
in the fail bits is: partition 0 banks 0 to 3, partition 1 banks 0 to 3,
partition 2, partition 3, then the user table, the first finger SRAM and the
second finger SRAM.

Partition ports
---------------

Every port of ``cre_antenna`` other than the clock, the reset and the static
test inputs is registered at the boundary.

=================  ===  ==================================================
Port               Dir  Meaning
=================  ===  ==================================================
clk_core           in   clock
rst_core_n         in   raw core reset, synchronized inside
res_valid          in   as res<a>_valid
res_ready          out  as res<a>_ready
res_first          in   as res<a>_first
res_tag[4:0]       in   as res<a>_tag
res_data[63:0]     in   as res<a>_data
bc_start           in   start of a finger read, one cycle
bc_sample[12:0]    in   first on-time sample m, with bc_start
bc_pilot[5:0]      in   pilot bit of each of the six symbols, with bc_start
bc_code[15:0]      in   code of eight chips per cycle
bc_release         in   clears the window, one cycle
win_full           out  a whole window is held
win_tag[4:0]       out  its tag, valid while win_full is high
corr_valid         out  correlation beat
corr_data[59:0]    out  correlation, two beats
mbist_start        in   level: run BIST while high
mbist_done         out  level: BIST finished
mbist_fail[3:0]    out  per bank, valid while mbist_done is high
scan_mode          in   static
scan_en            in   scan shift enable
scan_in[3:0]       in   chain inputs
scan_out[3:0]      out  chain outputs
=================  ===  ==================================================

Timing of a finger, counted in edges at which the partition samples its ports:
``bc_start`` is high at edge t0, with ``bc_sample`` and ``bc_pilot``. Code word
j (chips 8j to 8j+7 of the pilot field, j = 0 to 191) is on ``bc_code`` at edge
t0+1+j, with bits 2i and 2i+1 holding the a and b bits of chip 8j+i (rohtang-cre specification, section Signal processing). The next ``bc_start`` comes no earlier than t0+200. ``corr_valid`` is
high in two consecutive cycles, the first carrying beat 0, at a fixed latency
after t0 that is the same in every partition.

=====  =================================================
Beat   corr_data[19:0], [39:20], [59:40]
=====  =================================================
0      early I, early Q, on-time I
1      on-time Q, late I, late Q
=====  =================================================

``bc_release`` clears ``win_full`` and lets ``res_ready`` rise. The top sends it
only when no finger read is in progress.

``mbist_start`` rising starts BIST: the partition drops ``res_ready`` and
``win_full``, runs March C- on its four banks, and raises ``mbist_done`` with
the fail bits. Both stay until ``mbist_start`` falls. The partition then waits
for a first word.
