===========================
Lepidolite-EC specification
===========================

Lepidolite-EC cancels the near-end echo of eight full-duplex G.fast lines on
ASAP7. Every line has a partition of its own, ``ec_line``. Its time-domain head
removes the first taps of the echo from the receive samples, and its tone
engine removes the residual echo from each receive tone. The per-tone
coefficients of all eight lines are kept in sixteen SRAMs on the top level,
``lepidolite_ec``. A window engine on the top removes from those coefficients
the taps that the head already models, so the two cancellers never model the
same taps. A host programs the block through a 32-bit AHB-Lite slave.

Each line runs in the 212 or the 106 MHz G.fast profile, chosen per line. A
lane in the 212 profile runs on CLK_HI (1,130.496 MHz, 8/3 of the sample rate)
and a lane in the 106 profile on CLK_LO, the divide-by-2 output of the same
PLL. The top always runs on CLK_HI. What you see at the ports and registers is
given in the interface specification (Lepidolite-EC interface).


Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - Placement
   * - Line partition
     - ``ec_line``
     - ``u_line0`` to ``u_line7``
     - about 25,000
     - Hardened once and placed eight times. Lines 0 to 3 form the north row
       (R0) and lines 4 to 7 the south row (MX), each row from west to east.
   * - Top
     - ``lepidolite_ec``
     - one
     - about 45,000 of its own
     - Band of SRAMs between the rows, host and clock roots at the west end.

The plan first estimated the top at 17,000 cells of its own. It synthesizes to
45,310 (run lepidolite_ec-route-3), after the window engine and the line stores
were re-pipelined three times for the 884.567 ps cycle, so the size of the top
is corrected to about 45,000 cells of its own and the block to about 265,000
placed instances. No logic is added or removed to move these figures. The table
comes from the top's hierarchical synthesis (``make unit-table``).

.. include:: top_units.rst

The sizing parameter is ``HEAD_TAPS`` in the package ``ec_pkg``. The plan had
12 and accepted any value from 8 to 16. The first synthesis gave 28,392 cells
for ``ec_line`` at 12 taps, and 8 taps bring it nearest the planned 25,000
(runs, section ec_line: head length), so ``HEAD_TAPS`` is 8. The head has ``HEAD_TAPS/2`` multipliers
and the window engine ``HEAD_TAPS`` accumulators, so the one value sizes both
levels. The design is always built at full size (8 lines, 4096 tones, 16
coefficient SRAMs).

Memories, clock gates and synchronizers are instantiated only through these
wrappers:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Wrapper
     - Contains
   * - ``ec_sram_coef``
     - fakeram7_2048x39 (2048 words of 39 bits, no write mask)
   * - ``ec_sram_twiddle``
     - fakeram_256x64 (256 words of 64 bits, no write mask)
   * - ``ec_clock_gate``
     - ICGx1_ASAP7_75t_R
   * - ``ec_sync``
     - two-flop synchronizer
   * - ``ec_clock_mux``
     - glitch-free lane clock mux built from two ``ec_clock_gate``
   * - ``ec_test_clock_mux``
     - root mux that puts SCAN_CLK on a clock tree in ``test_mode``


Line partition
==============

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Job and rate
   * - ``ec_sample_front``
     - Registers the transmit reference, the receive sample and their valid,
       feeds the head and drives the cancelled sample.
   * - ``ec_head``
     - ``HEAD_TAPS``-tap FIR on the transmit reference with sign-error LMS,
       taps in flops, one sample every two lane cycles.
   * - ``ec_tone``
     - Per-tone estimate, error and coefficient increment, one tone every four
       lane cycles, behind an eight-entry input FIFO.
   * - ``ec_link``
     - Registers every top-link port and runs the toggle protocol.
   * - ``ec_clock_mux``
     - Selects CLK_HI or CLK_LO for the lane.

All arithmetic below is two's complement. ``>>>`` is an arithmetic right shift
(rounding toward minus infinity) and ``sat16(x)`` clamps x to -32768 to 32767.
The reference model (``model/`` in the repository) implements it bit for bit.

Sample front
------------

The PHY sends three samples in every eight lane cycles, at the 3, 3, 2 cadence
that the 8/3 clock ratio gives, and the head can take one every two cycles. A
valid that breaks the cadence rule (interface specification, section Samples)
is dropped before the head and flips ``stat_drop_toggle``. The top turns each
flip into the sticky bit LINE_STATUS.SAMPLE_DROP of that line.

Head
----

The transmit reference x and the receive sample r are 14-bit. The taps w[0] to
w[T-1] (T = ``HEAD_TAPS``) are 16-bit Q1.15 and reset to 0. The delay line
d[i] holds the reference of i samples earlier and is zero after reset.
For sample n::

    estimate(n) = ( sum over i of w[i] * d_n[i] ) >>> 13
    e(n)        = sat16( (r(n) << 2) - estimate(n) )

The error e(n) is the cancelled sample, in units of r/4, and leaves on
``line_rx_clean``.

The sign-error LMS update of sample m is applied to every tap in one cycle, on
the lane edge that registers sample m+3 and before the products of sample m+3
are formed::

    w[i] <- sat16( w[i] + sgn(e(m)) * (d_m[i] >>> s) )

Here sgn is -1, 0 or +1, and s is ``cfg_head_shift`` (0 to 15). The taps used
for sample n therefore contain the updates of every sample up to n-3 and of no
later one. The shift and ``cfg_freeze`` in force on the applying edge are used.
When freeze is 1 on that edge, the update is skipped.

.. list-table:: Head pipeline, in lane edges, the sample registered on edge 1
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Stage
   * - 1
     - Input register
   * - 2, 3
     - Multiply, each of the ``HEAD_TAPS/2`` multipliers forming two products
       over two cycles
   * - 4, 5
     - Adder tree
   * - 6
     - Error register, which drives the cancelled sample to the pins

Any three consecutive gaps of the 3, 3, 2 cadence add up to eight lane cycles,
so the update of a sample lands exactly 8 lane cycles after the edge that
registers it, within the limit of 11. At the closest legal spacing sample m+3
is registered on edge 7, one edge after e(m) is in its register, so the update
always finds its error. When the PHY pauses, the updates of the last three
samples wait for the next samples. The 11-cycle limit is met at the steady
cadence and is measured there.

Tone engine
-----------

A tone carries a 12-bit index k, the transmit tone Tx and the receive tone Rx,
each 2 x 16 bits. It enters the eight-entry FIFO and is processed in order,
one every four lane cycles, against the line's need of one every 5.75. For
each tone the engine reads C(k) (Q2.14, 2 x 16 bits) from the store::

    p_re = (c_re*tx_re - c_im*tx_im) >>> 14
    p_im = (c_re*tx_im + c_im*tx_re) >>> 14
    E_re = sat16(rx_re - p_re)
    E_im = sat16(rx_im - p_im)
    q_re = E_re*tx_re + E_im*tx_im            (exact, 33 bits)
    q_im = E_im*tx_re - E_re*tx_im
    inc_re = sat16(q_re >>> (16 + t))
    inc_im = sat16(q_im >>> (16 + t))

E is the error tone and leaves on ``line_err_re`` and ``line_err_im``. The
increment is sent to the store with t = ``cfg_tone_shift`` (0 to 15). No
increment is sent while ``cfg_freeze`` is 1. When the read returns the
uncorrectable flag, C is taken as 0 for the estimate and no increment is sent
for that tone.

.. list-table:: Tone pipeline, in lane cycles from the edge that registers the tone
   :header-rows: 1
   :widths: 12 12 76

   * - FUNC_212
     - FUNC_106
     - Stage
   * - 0
     - 0
     - Tone input register
   * - 1
     - 1
     - Read request register (``coef_rd_*`` at the pins)
   * - 2
     - 1.5
     - Top input register
   * - 3
     - 2
     - SRAM read
   * - 4
     - 2.5
     - Syndrome and data register on the top
   * - 5
     - 3
     - Corrected word and its class on the top
   * - 6
     - 3.5
     - Top output register
   * - 7
     - 4
     - Partition input register
   * - 8
     - 5
     - Partial products of the estimate, in carry-save form
   * - 9
     - 6
     - Estimate
   * - 10
     - 7
     - Subtract and saturate into the error tone register at the pins

In FUNC_106 the top's stages run on CLK_HI, half a lane cycle apart, from the
first CLK_HI edge after edge 1. A tone that waits in the FIFO is read from it
in the cycle after the edge on which it starts (interface specification,
section Tones), and its edges count from that edge. The PHY takes the error
tone on the lane edge after its register, which is edge 11 in FUNC_212 and
edge 8 in FUNC_106. The tone latency, counted from edge 0 to that edge, is
therefore 11 lane cycles in FUNC_212 and 8 in FUNC_106, within the limit of 15.

The tone engine keeps at most two reads in flight and issues one every four
lane cycles, so the read two places after a tone's own, in the cycle after
edge 8, can issue only if the tone's response has been taken by the cycle after
edge 7. In FUNC_212 it is taken in exactly that cycle, so no further register
stage fits into the round trip without lowering the rate. In FUNC_106 it is
taken in the cycle after edge 4, three lane cycles earlier. Error tones leave
in tone order.

Top link
--------

Every top-link signal is a flop output on the sending side and goes to a flop
on the receiving side, so a boundary path contains only wire and buffers. Each
channel (read request, increment, response) has a toggle bit. The sender
inverts it once per new word and holds the data until its next word, and the
receiver takes a word when its registered toggle differs from the value it
registered before. The top sends a line at most one response in any two CLK_HI
cycles, so a lane on CLK_LO sees every response. A lane sends at most one read
request and one increment every four lane cycles, so the top sees every
request. These are single-cycle paths in both modes. In FUNC_106 they cross
from CLK_LO to CLK_HI and back with 884.567 ps for each crossing, and no
multicycle path is needed.

Lane clock mux
--------------

``ec_clock_mux`` ORs the outputs of two ICGs, one on CLK_HI and one on
CLK_LO. The CLK_HI leg enable is ``(select_hi OR lo_reset) AND NOT lo_leg_on``
through an ``ec_sync`` in CLK_HI, where ``lo_reset`` is ``rst_n`` synchronized
in CLK_LO, and the CLK_LO leg enable is ``select_lo AND NOT hi_leg_on`` through
an ``ec_sync`` in CLK_LO. Each leg's enable flop output is
the other leg's ``leg_on`` input, so one leg is off before the other turns on
and the output has no pulse shorter than half a CLK_HI period (442 ps). In
``test_mode`` the CLK_HI ICG test enable is ``test_mode`` and the CLK_LO leg
enable is forced to 0, so SCAN_CLK passes through the CLK_HI leg.


Top
===

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Module
     - Job
   * - ``ec_coef_store``, eight ``ec_line_store``, sixteen ``ec_sram_coef``
     - Coefficient store with SEC-DED and per-bank arbitration
   * - ``ec_window``, ``ec_sram_twiddle``
     - Window engine and its twiddle table
   * - ``ec_host``
     - AHB-Lite slave, registers, host crossing, coefficient preload and
       readback, twiddle load, ECC counters and error injection
   * - ``ec_test_clock_mux``
     - Root muxes on CLK_HI, CLK_LO and HCLK

Coefficient store
-----------------

Line n owns bank 2n for its even tones and bank 2n+1 for its odd tones. The
SRAM address is the tone index shifted right by one.

.. list-table:: Coefficient word
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 38:32
     - ``check``
     - SEC-DED check bits
   * - 31:16
     - ``im``
     - Imaginary part, Q2.14
   * - 15:0
     - ``re``
     - Real part, Q2.14

The code is a (39,32) SEC-DED code with odd-weight columns. Data bit j (word
bit j, 0 to 31) has the column h_j, the j-th smallest 7-bit value with exactly
three bits set (0x07, 0x0B, 0x0D, 0x0E, 0x13 and so on). Check bit b is the
XOR of the data bits whose column has bit b set. Every write is encoded and
every read is decoded. On a read the syndrome is the stored check XOR the check
computed from the data:

* A zero syndrome is a clean word.
* A syndrome equal to some h_j is corrected by inverting data bit j.
* A syndrome with exactly one bit set is a check bit error, and the data is
  used as read.
* Any other syndrome is uncorrectable.

An increment is a read-modify-write. It reads and decodes the word, adds
``{sat16(im + dim), sat16(re + dre)}`` to the corrected data, encodes and
writes. A corrected word is written back corrected. An uncorrectable word is
never written by an increment, and the increment is dropped.

Each bank arbitrates, highest first, among lane read, lane increment, host
access and window access. Lane reads have a fixed latency and are never
delayed. A lane increment that must wait is queued in a two-entry queue and is
never lost. The outcome of every pair of requests that can meet on one word is
given in the interface specification, section Requests that meet.

The line chooses its next request while the present one goes to the SRAM, and
takes the present one as granted. A request that a lane read holds back keeps
its grant and goes in the next cycle, and a higher request that arrives
meanwhile waits for it. The choice then never waits for the lane read of the
same cycle. The grant of each source and slot is kept in a flop of its own
beside the request register, and each bank has its own write data mux with its
own select flops, so the choice and the SRAM pins start from flops near their
loads.

Every read passes the same stages, one read per line and cycle. The lane
response and every answer that leaves the line for the columns come from a
register, so no path from the SRAM pins reaches the far end of the channel or a
column register in one cycle.

.. list-table:: Read and increment stages of a line, in CLK_HI cycles from the read's SRAM cycle
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - 0
     - Request at the SRAM pins
   * - 1
     - Each bank forms its own syndrome at its read pins, the bank is
       selected, and data and syndrome are registered
   * - 2
     - The syndrome is compared with the 32 data columns, the data bit is
       corrected and the word classified, all registered
   * - 3
     - Lane response, host and window answers and ECC events are registered.
       An increment adds its delta to the corrected word, or to an earlier
       sum of the same word, into its slot. The operand selects of the add
       are decoded in cycle 2 into a flop for each half of the word
   * - 4
     - The check bits of the sum are encoded into the slot, and the write
       can be chosen
   * - 5
     - Earliest write

An increment holds one of the line's two slots from its read until its write
leaves the request register. A slot keeps the increment's address, delta, sum
and check bits, and a new increment takes a free slot of either bank. A second
increment of a word may read it while an earlier increment of the same word,
in the other slot, still owes its write. The read then misses the earlier
sum, so the add takes that sum from the other slot in place of the word read,
and the second write waits until the first has left the request register. Both
increments are applied, and the second is not dropped even if the word read
was uncorrectable, since the earlier read of the same word was clean.

A host write does not wait for the increments of its bank. When the host write
is chosen, every increment of the same word that has already read the word, or
reads it in that cycle, is cancelled. A cancelled increment never writes, its
slot is released in its encode cycle, and no later increment takes its sum.
Increments of other words go on as usual. The host data therefore replaces an
increment that read the word before the host write, and an increment that
reads the word after it adds to the host data.

Writes go first in the request register, then lane increments, host access and
window access. A host access is chosen only when no write and no lane increment
can be chosen. A host access that a lane read holds back in the register gives
the register up when a write or a lane increment can be chosen in that cycle,
and it is chosen again later. The host therefore never delays a write or a
lane increment. While a lane increment waits in the queue, window requests are
held back, so a waiting lane increment meets only writes and host accesses
there. A window increment takes a slot like a lane increment, but only while no
lane increment waits.

The queue never overflows at the lane's highest rate, one increment in every
four lane cycles, all to one bank. The request register is held back only by a
lane read, and lane reads are at least four cycles apart, so it is held in at
most one cycle of any four and a request in it issues at most one cycle late. A
slot is free for a new increment from the cycle after its write is chosen, or
no later than that when its increment is dropped or cancelled.

Take an increment that arrives in cycle a, so that it can be chosen from a+1.
From a+1 on, window requests are held back, and a host access is chosen only
when no write and no lane increment can be chosen and gives way when it is
held. Apart from host accesses, the register therefore takes ahead of the
increment only writes, an older queued increment and requests chosen by
cycle a. Every slot holder in a+1 was chosen by cycle a, and the later of two
holders was chosen no earlier than the cycle in which the earlier one issued,
so the earlier holder read by cycle a and the later one by a+2.

Suppose first that no older increment waits unchosen in a+1. If a slot is free
in a+1, the increment issues by a+4, because ahead of it the register holds at
most the request that is in it in a+1 and the write of the other slot. If both
slots are held, the earlier holder's write can be chosen four cycles after its
read and goes first, since no earlier write of its word is left in the other
slot. Only a request chosen by cycle a, which issues by a+2, or a host access
can be in the register then, so the write is chosen by a+4 and its slot is free
from a+5, or earlier when its increment is dropped or cancelled. From then on
the register holds at most that write, the other holder's write and then the
increment. These take four cycles at most, one of them held, so the increment
issues by a+8. The bound is reached when window increments read on both banks
in cycles a and a+2, the second held back by a lane read in a+1, and a lane
read of the first write's bank in a+5 holds that write. The second write is
then chosen in a+6 and the increment in a+7, and it issues in a+8.

If an older increment still waits unchosen in a+1, it arrived by a-4, so by the
same bound it issues by a+4 and is chosen by a+3. Nothing that takes a slot was
chosen in cycle a, because window requests were held back for the older
increment, and an increment older still arrived by a-8 and issued by a. Both
holders in a+1 therefore read by cycle a. The older increment takes one slot,
and the increment waits for the other. If that slot is free by the cycle in
which the older increment is chosen, the increment follows it directly and
issues by a+6. Otherwise the write of that slot can be chosen by a+4, unless
the slot is freed earlier without one, and only the older increment, when it is
chosen in a+3 and held in a+4, can delay it to a+5. From the cycle after that
write is chosen, the register holds at most that write, the older increment's
own write and then the increment, with one held cycle at most, so the increment
issues by a+8. When the write waits until a+5, the older increment reads in
a+5, too late for its own write to go first, and the held cycle has passed, so
the increment issues by a+7.

The next increment but one arrives in a+8 at the earliest, the cycle by which
this one issues and leaves the queue, and it takes the entry that leaves, so
the queue never holds more than two. In FUNC_106 increments are eight CLK_HI
cycles apart.

Host accesses do not change this bound. A host access takes the register only
in a cycle in which nothing that the argument counts could be chosen, and it
gives the register up in a held cycle, so it delays no write and no lane
increment. A host write that cancels increments frees their slots no later than
their writes would have, which the argument allows for. The immediate assertion
on the queue (``lane increment queue overflow``) checks in simulation that
the queue never overflows.

Host and window accesses cross the band through registers, so that no
single-cycle path spans more than about 250 um. The window delta trails its
request by one cycle at the line. A line takes the delta only when the
increment issues, two cycles or more after the request arrives, and the engine
holds it until the increment is done. Lines n and n+4 share SRAM
column n, and each column stage serves both. Only the line that an access
addresses answers, and every other line holds its answer outputs at zero, so
the column stage and the stage across the columns are plain ORs. Data and done
flags take the same stages and stay aligned.

.. list-table:: Register stages between the store's users and the lines
   :header-rows: 1
   :widths: 34 66

   * - Path
     - Stages
   * - Host request
     - Beside the host, mid band, one in each column
   * - Host answer
     - One in each column, mid band, beside the host
   * - Window request
     - One copy for the two columns on each side of the engine, and one more
       for the delta in each column
   * - Window answer
     - One in each column, beside the engine
   * - Line status and ECC events
     - One in each column, mid band, beside the host
   * - Window line busy and twiddle answers to the host
     - Beside the host

Host wait in the store
~~~~~~~~~~~~~~~~~~~~~~

A host access has its SRAM cycle at most 27 CLK_HI cycles after it arrives at
the line (host_pending first high), whatever the lane and window load. Without
contention the SRAM cycle is the next cycle. Take the T cycles from the arrival
up to the SRAM cycle. In each of them the line either makes a choice for its
request register or holds the request in it behind a lane read. The choices
that are not the host's are writes and lane increment reads, because window
requests are not chosen while a host access waits. A host choice that does not
reach the SRAM is given up in a cycle that holds a lane read, and that cycle is
also a write or increment choice. So T <= W + L + 1, where W counts the write
and increment choices and L the lane reads in the span.

* Lane reads are at least four cycles apart, so L <= ceil(T/4).
* On arrival the queue, the request register and the slots owe at most six
  choices (two queued increments with their writes, and the writes of two
  slots).
* An increment that arrives in cycle t is chosen in cycle t+1 at the earliest
  and its write in cycle t+6 at the earliest. Increments arrive at least four
  cycles apart, so at most floor((T-7)/4)+1 of them add two choices to the span
  and at most two more add one each.

The largest T that meets T <= W + L + 1 is 27. In FUNC_106 lanes send reads and
increments eight cycles apart, and the bound is smaller.

The crossing and the band stages add a fixed path to every coefficient access.
A write sends its request one HCLK cycle after its address phase, and its
acknowledge leaves the CLK_HI half 16 CLK_HI cycles after the request is first
sampled. Without contention the acknowledge toggles 13.3 to 14.2 ns after the
request, and the write takes 8 wait states. A read acknowledges two cycles
later but sends its request one HCLK cycle earlier, and takes 7. The 26 cycles
of store wait above the uncontended case add 23.0 ns.

.. list-table:: Host coefficient access beside full-rate lane increments on its bank
   :header-rows: 1
   :widths: 60 40

   * - Case
     - HCLK wait states
   * - Write without contention (bench run host)
     - 8
   * - Read without contention (bench run host)
     - 7
   * - Write, worst case by the count
     - 14 at most
   * - Read, worst case by the count
     - 13 at most
   * - Measured with accesses aimed at every CLK_HI phase of the lane's
       increments (bench run host_wait)
     - 9 at most

The interface limit of 16 wait states therefore holds for every coefficient
access, with 2 to spare in the worst case of the count. The store access of a
transfer that ``HRESETn`` cuts off still finishes, and the next one waits for
it, so the first coefficient access after such a reset can wait longer. The
count does not cover that case. The bench runs reset_each and reset_min hold it
to the same limit.

Window engine
-------------

The engine visits the lines whose bit is set in WINDOW_CTRL.LINES, in order 0
to 7, and repeats while WINDOW_CTRL.RUN is 1. A line is visited with the
profile in LINE_CTRL[n].PROFILE_LO at the start of the visit, even while the
lane still runs on the other clock.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Profile
     - Tones
     - N
     - Angle index a
     - Cycles per visit
   * - 212
     - 4096
     - 8192
     - k
     - 65,536 (58.0 us)
   * - 106
     - 2048
     - 4096
     - 2k
     - 32,768 (29.0 us)

The engine computes the time-domain window of the line's per-tone response,
g[m] = (2/N) Re(sum over k of C(k) e^(+j2 pi k m/N)) for m = 0 to
``HEAD_TAPS``-1, in pass A, and subtracts it from every tone in pass B. The
twiddle word i holds two factors, each as ``{im[15:0], re[15:0]}`` in Q2.14
(16384 is 1.0):

* bits 31:0, the coarse factor e^(-j2 pi i/256), for i = 0 to 255
* bits 63:32, the fine factor e^(-j2 pi i/8192), for i = 0 to 31

Both parts are rounded to the nearest integer, ties away from zero. The high
half of words 32 to 255 is not used and is loaded as 0. The model's twiddle
module generates this content for the host to load. Per tone, with the 13-bit
angle index a::

    (cr, ci) = coarse factor of word a[12:5]
    (fr, fi) = fine factor of word a[4:0]
    w_re = sat16((cr*fr - ci*fi) >>> 14)
    w_im = sat16((cr*fi + ci*fr) >>> 14)
    p_0 = (16384, 0)
    p_m+1 = p_m * w, with the same rounding and saturation, for m = 0 to T-2

    pass A, over the line's tones:
    acc[m] = sum over k of (c_re*p_m_re + c_im*p_m_im)   (exact, 48 bits)
    g[m]   = sat16(acc[m] >>> (13 + log2 N))             (26 at N = 8192, 25 at N = 4096)

    pass B, for each tone k:
    S_re = sum over m of g[m]*p_m_re                      (exact)
    S_im = sum over m of g[m]*p_m_im
    dre  = sat16((-S_re) >>> 14)
    dim  = sat16((-S_im) >>> 14)

Pass A uses plain reads and counts a tone whose read is uncorrectable as C = 0.
Pass B applies (dre, dim) to C(k) with the store's saturating increment. With
a table built from the formulas above, no value of w or p_m saturates. The sum
covers only tones 0 to N/2-1 and gives tone 0 its full weight, so g[m] differs
from the true tap by 2/N times the sum of the taps at an odd distance from m.
For a response within the Q2.14 range this is a few LSB, and the residual
that pass B leaves in C(k) is of the same order (at most 46 LSB in the model's
test at N = 4096).

Each tap step is a complex multiply through two-stage pipelined multipliers,
so one phasor chain can step only every second cycle. The engine interleaves
two tones on alternate cycles, which brings the rate to one tap per cycle with
six 16 x 16 multipliers (four for the phasor step, two for the accumulate). A
visit takes 2 x tones x ``HEAD_TAPS`` cycles plus a small fixed overhead, plus
the cycles in which a bank or the twiddle SRAM is not granted to it, or in
which pass B waits for room at a bank. The table gives the cycles at 8 taps.
The testbench measures 67,658 cycles for a visit in the 212 profile, against
its bound of the table's figure plus 5% (68,812 cycles).

Every multiplier of the engine starts its Booth rows from flops that hold the
first operand and the radix-4 digits of the second (for each digit the one,
two and negate selects), with one copy of these flops per product, so no flop
drives more than about 17 row inputs. The phasor multiplier loads them in the
adder's cycle of its two-cycle loop: the first operand is the coarse factor in
step 0 and the new product after it, and the second is the new product in step
1 (the square) and otherwise the fine factor or the tone's copy of w. The fine
factors and the copies of w are kept as digits, recoded as they are loaded.
The two accumulate multipliers register their operands at their inputs, then
the six rows that the first compressor level leaves, then sum and carry, so a
product arrives four cycles after its operands are chosen. The two products
are summed in a stage of their own before they reach the ring. The selects of
the phasor operands are decoded a cycle ahead into a flop for every 8 bits of
the operand.

Pass B starts a round only while each bank has room for every increment still
owed to it, a queue register and the request in flight. A result that finds
its bank free is sent in the cycle after it is formed and skips the queue, so
the increment's round trip through the store stays within the two rounds that
this rule allows, and pass B keeps one tap per cycle while the store answers
without delay.

The host and the engine share the twiddle SRAM, and a host access costs the
engine one cycle (interface specification, section Requests that meet). You
should load the table while the engine is idle (WINDOW_STATUS.BUSY = 0),
because a word written during a visit is used from the engine's next read of
it.

While line n is visited, LINE_STATUS[n].WINDOW_BUSY reads 1. A host coefficient
write to line n then gets the ERROR response and is not executed, and a change
of LINE_CTRL[n].PROFILE_LO reaches ``cfg_clk_lo`` only after the visit ends.
Clearing WINDOW_CTRL.RUN stops the engine at the end of the visit in progress,
never in the middle of one, because a visit cut between its passes would leave
the line's coefficients partly corrected.

The engine registers WINDOW_CTRL.LINES and RUN at its inputs, so a write to
WINDOW_CTRL takes effect one CLK_HI cycle after it reaches the register.

A visit starts with at least two settle cycles, and the engine leaves them only
when no host coefficient write is in progress. The host registers the busy
flags a cycle after the engine sets them, so a write that the host starts in
the first settle cycle is still caught in the second.

Host
----

The AHB-Lite slave runs on HCLK and answers its HCLK-side registers with no
wait state. An access to a CLK_HI-side register, a coefficient or a twiddle
crosses with a toggle request and a toggle acknowledge through ``ec_sync``, the
address and data held stable while the request is open. HREADYOUT stays low
until the acknowledge returns. Every register that drives a partition is in
the CLK_HI domain.

Both halves of the crossing are cleared by either reset. ``rst_n`` reaches the
HCLK half through a synchronizer and ``HRESETn`` reaches the CLK_HI half
through another, so neither half can see a toggle left by the other half's
reset. Until both synchronized resets are released, a CLK_HI-side transfer gets
the ERROR response and is never executed later. HOST_STATUS.CROSSING_READY
shows when the crossing is open.

The HCLK-side AHB logic uses ``HRESETn`` directly as its synchronous reset
instead of a synchronized copy. AHB releases ``HRESETn`` synchronously to HCLK,
so the slave answers correctly from the first HCLK edge after the release and
accepts no transfer that a synchronizer would still hold in reset.

The twiddle SRAM has no write mask, so a twiddle word is written through a
64-bit staging register. A write to the low half loads the register and a write
to the high half writes the whole word.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Reaches
   * - CLK_HI
     - 884.567 ps
     - 25 / 8 ps
     - Top logic, every SRAM, lane mux leg
   * - CLK_LO
     - 1769.134 ps, edges aligned with CLK_HI
     - 50 / 8 ps
     - Lane mux leg
   * - HCLK
     - 4000 ps, asynchronous
     - 100 / 8 ps
     - AHB slave and its half of the crossing
   * - SCAN_CLK
     - 10000 ps
     - 8 ps hold
     - Every flop in SCAN_SHIFT

CLK_HI and CLK_LO are both declared on their ports with aligned waveforms, so
every path between them is timed. No path between them is false and they are
not in separate clock groups. HCLK is asynchronous to both, and the only paths
to and from it are the synchronized crossing and the reset synchronizers.

At the top each of the two clocks runs on a trunk of its own from a port of its
own, so a hold check between them has no common path whose pessimism could be
removed: it carries both trunks' early and late derating as well as the skew
between a partition's two pins. The partition's constraints take its two pins as
level, and so give hold between CLK_HI and CLK_LO, both ways, 68 ps of
uncertainty: the 8 ps of each clock and 60 ps for the top's spread between the
legs (late against early arrival up to 52.3 ps at SS and 43.1 ps at FF in run
lepidolite_ec-eco-4, whose flat timing missed hold by 24.0 ps on crossings that
passed the partition's own timing). The partition's ECO delays those crossings;
its flow keeps 8 ps between the legs. SCAN_SHIFT runs both legs on SCAN_CLK,
with the same flops on each leg as FUNC_212, so the delays made for FUNC_212's
crossings serve it as well.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Mode
     - Case analysis
     - Lane flops clocked by
   * - FUNC_212
     - ``test_mode`` = 0, ``scan_en`` = 0, CLK_LO leg enable of every lane mux
       held at 0
     - CLK_HI
   * - FUNC_106
     - As FUNC_212, but the CLK_HI leg enable held at 0
     - CLK_LO
   * - SCAN_SHIFT
     - ``test_mode`` = 1, ``scan_en`` = 1
     - SCAN_CLK

Case analysis holds the enable of the unselected leg at 0 and leaves the
selected leg's enable free, because OpenSTA passes no rising edge through an
ICG whose enable is held at 1. Lines in mixed profiles add no paths to these
two modes, since lanes talk only to the top. At the partition level the
SCAN_SHIFT constraints name the clock on the ``CLK_HI`` and ``CLK_LO`` pins
SCAN_CLK, because the top's root muxes put SCAN_CLK on both trees. Full scan
and clock gating are used throughout.


Resets
======

No ASAP7 scan flop has an asynchronous reset, so every flop is reset
synchronously. Each domain takes its reset through an ``ec_sync`` in its own
clock, with one exception. The HCLK-side AHB logic uses ``HRESETn`` directly
(see Host). SRAM contents are kept through every reset.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - Every lane (sample front, head taps and delay line, pending tap updates,
       tone FIFO and pipelines, link toggles, ``phy_aligned``), the lane muxes,
       the store's control and increment queues, the window engine, the
       CLK_HI half of the host and every CLK_HI register but the twiddle
       staging register, and through a synchronizer the HCLK half of the
       crossing
     - The AHB slave, which goes on answering HCLK-side registers, the
       twiddle staging register and the SRAM contents
   * - ``HRESETn``
     - The AHB slave, the HCLK registers, and through a synchronizer the
       CLK_HI half of the crossing
     - Every CLK_HI register, the lanes, the store, the window engine, the
       twiddle staging register and the SRAM contents

Reset of a lane mux. ``rst_n``, synchronized in CLK_LO, clears the CLK_LO leg
enable together with a request still inside its synchronizer, and forces the
CLK_HI leg's request. The CLK_HI leg then comes on through the normal
interlock, so the two legs are never on together and the lane clock runs
during the rest of the reset. A switch to CLK_LO that meets the reset may still
finish first, and the lane then runs on CLK_LO alone until the CLK_LO leg's
reset stops it. The lane reset synchronizer is clocked by the mux output and
releases the lane after the mux runs.

From a random power-up state the two leg enables can both be 1, and no
synchronous reset can prevent that before the first edges. The CLK_LO leg's
enable is cleared on the third CLK_LO edge of ``rst_n``, so the legs may
overlap during the first three CLK_LO cycles of ``rst_n`` after power-up, and
never after that.

``rst_n`` alone. Every lane returns to CLK_HI with ``line_clk_lo`` = 0 and its
head taps at zero. Queued increments are discarded together with the lanes that
sent them. A window visit cut by the reset leaves that line's coefficients
partly corrected, and you should let the engine visit the line again. A
CLK_HI-side transfer in progress when the HCLK half sees the reset ends with
the ERROR response, and its write may or may not have been executed.

``HRESETn`` alone. The lanes, the store and the window engine keep running,
and every line keeps its profile, shifts and freeze. A CLK_HI-side access that
was in the crossing is executed at most once and never replayed.

The minimum lengths cover every clock, pipeline and handshake that a reset must
clear. Times are at the nominal clock periods.

.. list-table::
   :header-rows: 1
   :widths: 46 32 22

   * - Step
     - Cycles
     - Time
   * - Lane mux, CLK_LO leg off and CLK_HI leg on through the interlock
     - 3 CLK_LO + 3 CLK_HI
     - 7.96 ns
   * - Lane reset synchronizer on the mux output
     - 2 CLK_LO
     - 3.54 ns
   * - Host crossing, the far half through its synchronizer and both halves
       held clear together
     - 4 HCLK + 2 CLK_HI
     - 17.77 ns

The lane steps need 11.5 ns and the crossing 17.8 ns. The crossing needs four
HCLK cycles because the asynchronous reset is sampled on the first, passes two
synchronizer stages and clears the HCLK half on the fourth. The two CLK_HI
cycles flush a toggle that is still in the CLK_HI half's synchronizer.

* ``rst_n`` must be low for at least 24 CLK_HI cycles (21.2 ns). It must cover
  both the lane steps and the crossing, and 24 cycles leave 3.5 ns of margin
  over 17.8 ns.
* ``HRESETn`` must be low for at least 5 HCLK cycles (20 ns), which covers the
  crossing.

Both resets may be asserted and released in any order. The crossing opens when
both synchronized resets have been released.


Profile switch
==============

A lane changes its clock only when its PHY has stopped. Two line ports carry
the handshake. ``line_phy_lo`` is the PHY's own profile request, and
``line_clk_lo`` reports the clock on which the lane runs. The lane starts a
switch when all of these hold:

* ``cfg_clk_lo`` equals ``line_phy_lo`` and differs from the present clock
* ``phy_aligned`` is set
* the tone FIFO is empty and no coefficient read is outstanding
* the head and tone pipelines have delivered their last outputs and every
  output valid is low

The switch then runs in this order:

#. ``line_tone_ready`` goes low.
#. The mux select changes. The old leg turns off in its own clock, and the new
   leg turns on in its own clock once it sees the old leg off.
#. ``line_clk_lo`` and ``stat_clk_lo`` change on the first edge of the new leg.
#. ``line_tone_ready`` returns high once the new clock runs.

A switch that has started always completes, and the lane then compares its
inputs again. The order of the host write and the PHY request is free. No
output valid is high across the switch and no input is sent during it, so no
sample is lost or repeated. Head taps, pending tap updates and coefficients are
kept.

``phy_aligned`` is cleared by reset and set once the lane has seen
``line_phy_lo`` equal to ``line_clk_lo``. Until then switch requests are
ignored. A lane reset in the 106 profile returns the lane to CLK_HI while the
PHY still requests CLK_LO. Without this rule the next profile write would
switch the lane with no PHY taking part and the line would hang.

A change of LINE_CTRL[n].PROFILE_LO during a window visit of line n is held
until the visit ends, because the visit must keep the profile it started with.


Floorplan
=========

RTL freeze is declared at commit ca0cf16, the third round of re-pipelining of
the window engine and the line store. Later RTL changes need a reason from a
report, a review or a failing test, named in the commit.

The 58% utilization is a sign-off figure, so it is measured on the routed
partition that is signed off. The clock tree, the hold buffers and repair add
about 8% to the cells after placement, so the core is sized from the routed
cell area, and placement then sits near 53.6%. The floorplan check in CI holds
the placed partition to that figure, and ``make check-targets`` judges the
routed one against 58%.

.. list-table:: Outline
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Size
   * - Partition cells, routed (run ec_line-eco-2)
     - 3,599.4 um2 (25,209 cells in synthesis)
   * - Partition core at 58% of the routed cells
     - 6,206 um2 needed, 136.08 x 45.9 um (6,246 um2) used
   * - Partition die, two rows of margin
     - 137.16 x 46.98 um, 6,444 um2 (goal at most 6,450 um2)
   * - Placement figure for the CI check
     - 58% x 3,325 / 3,599 um2 = 53.6% (placed and routed cells of run ec_line-route-1)
   * - Block die
     - 596.16 x 298.08 um, 177,700 um2 (goal at most 179,000 um2)

On this outline the partition is placed at 52.9% and its routed cells, after
the ECO, fill 56.7% of the core (3,542.2 um2, run ec_line-eco-5). The first
outline held the partition at 58.5% after placement, and its routed cells
filled 63.3% of a 5,684 um2 core (run ec_line-route-1).

The die is a 2:1 rectangle of about 596 x 298 um. The partitions are wide and
flat, about 137 x 47 um at 58% utilization of their routed cells, and stand in two rows of four, the
south row mirrored. Line pins are on each partition's outer long edge, and its
top-link, clock and scan pins are on its inner long edge, facing a band of
SRAMs across the middle of the die. A strip about 6 um deep along the north
and south die edges holds the top's port buffers, directly outside each
partition's line pins.

Every channel between two hard objects (partitions and SRAMs) is at most 12 um
wide. This covers the channels within a row, between a row and the band, and
inside the band.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 40 40 20

   * - Item
     - Arithmetic
     - Size
   * - Row width
     - 4 x 137.16 + 3 x 12
     - 584.6 um
   * - Band height
     - 166.6 + 2 x 12
     - 190.6 um
   * - Die height
     - 2 x 46.98 + 2 x 6 + 190.6, plus core margins
     - 298.08 um
   * - SRAM column width
     - 4 x 20.33 + 2 x 12
     - 105.3 um
   * - Two column pairs
     - 2 x (2 x 105.3 + 12)
     - 445.2 um

Each fakeram7_2048x39 is 20.33 x 166.6 um and is placed unrotated. Partitions
n (north) and n+4 (south) share column n, which holds four SRAMs. Two of them
are flipped so that each line's two banks face one 12 um channel, in which that
line's ``ec_line_store`` sits. Its link registers are at the end of the channel
nearest its partition. Columns 0 and 1, and columns 2 and 3, stand 12 um apart,
as close under their partitions as that allows.

The band width left over, about 149 um less the band ends, is gathered into two
placement regions rather than wide channels. The window engine and the twiddle
SRAM (16.72 x 42.0 um) are at the centre of the band between columns 1 and 2.
The host, the host crossing and the clock roots are at the west end, beside the
west pins. Buses from these regions to far banks are pipelined with registers.

Block pins of lines 0 to 3 are on the north edge and those of lines 4 to 7 on
the south edge, each inside its partition's span and in the PHY neighbours'
order. Clocks and resets are on the west edge at the band's centre line, with
the AHB-Lite and scan pins beside them. Partitions route signals on M1 to M5
and the top on M1 to M7. M8 and M9 carry power.


Clock tree
==========

The CLK_HI and CLK_LO trunks are built as twins from the west pins over the
band. Each runs east to the die's centre, then through an H to the four column
centres, and up and down to each partition's clock pins at the middle of its
inner edge. Every partition pin sees the same trunk delay, so the east
partitions are no later than the west ones.

The lane mux sits at the partition's clock pins. Its ICGs stay on the raw leg
clocks, but its leg enable flops are clocked from taps of each leg delayed to
the lane tree's latency. They are then balanced with the lane flops and need no
hold buffers. The top's flops and SRAM clock pins hang on taps of the CLK_HI
trunk, and a chain of delay buffers ahead of each tap brings them to the lane
flops' mean latency.

Insertion and skew
------------------

In each functional mode and for each domain, every sink is at most 590 ps from
its block pin, and the latest sink minus the earliest is at most 100 ps. The
sinks are the top's registers, the SRAM clock pins, the lane mux's leg flops
and the lane flops of all eight partitions. HCLK, and SCAN_CLK in SCAN_SHIFT,
get the same skew rule. The figures are judged on the routed database with
extracted parasitics at SS and reported at TT and FF (``make check-clocks``),
which also judges the lane flops' mean in each functional mode against 540 ps.

The PHY blocks are balanced to 590 ps, so the lane flops' mean arrival is at
least 540 ps. The line-port constraints count from that mean and carry its
offset from 590 ps: the input -max delay grows by the offset and the output
-min delay falls by it. The PHY's latency is 590 ps at SS, 476.5 ps at TT and
417.0 ps at FF, scaled as the block's own CLK_HI tree scaled between the corners
on the first pass (663.8, 536.0 and 469.1 ps, run lepidolite_ec-eco-1).

.. list-table:: Insertion budget at SS
   :header-rows: 1
   :widths: 60 40

   * - Stage
     - Budget
   * - Root test mux
     - 40 ps
   * - Trunk, root mux to a partition's clock pin
     - at most 290 ps
   * - Lane mux and partition tree to the latest lane flop
     - at most 250 ps
   * - Total to the latest lane flop, against the 590 ps limit
     - at most 580 ps

The first full pass missed each share (run lepidolite_ec-eco-1, routed and
extracted at SS, FUNC_212). The trunk reached the partitions' clock pins at
374 to 402 ps, the partition tree reached its latest lane flop 291 ps after
its pin, and the top's registers were at 593 to 723 ps. On the routed top of
this outline (run lepidolite_ec-route-4) the trunk with its root mux reaches
the partitions' pins at 330.1 to 355.8 ps, the partition tree its latest lane
flop 215 ps after the pin, and every CLK_HI sink lies at 499.7 to 570.8 ps in
FUNC_212 (CLK_LO 473.5 to 540.6 ps in FUNC_106), within the rule. The trunk's
share is still missed by up to 26 ps, and SCAN_CLK still spreads over 162.4 ps.

Trunk
-----

Every trunk stage is a BUFx24 in SLVT. On the routed first pass a stage took
32.5 ps over 58 um of wire and 65 ps over 145 um. With the wire's Elmore term
taken from M6's resistance and capacitance, these give a stage delay of about
19.3 + 0.17 L + 0.001 L\ :sup:`2` ps for L um of wire. The delay per micron is
lowest near L = 140 um, at 0.45 ps/um, against 0.56 ps/um at the 60 um spacing
of the first pass. The trunk therefore places a repeater about every 140 um
along each of its segments. Clock nets are routed on M5 to M7, so every
horizontal clock wire takes M6, which has about 60% of the resistance of M4.
Held to M6 and M7 alone, the clock nets left global routing with overflow in
the store channels and the window region.

From the west pins to the farthest partition pin the trunk runs about 617 um,
which the H cannot shorten, since the farthest pins are that far from the root
in Manhattan distance. Stage by stage the curve gives 284 ps after a 25 ps root
mux, and the branch points of the H, which the curve leaves out, cost more:
the first pass measured up to 37 ps above the curve. The trunk nets are
therefore routed at double spacing on M5, M6 and M7, which takes the coupling
out of their capacitance (M6 and M7 take wide wires only from 0.16 um). The
routed trunk is measured against its 290 ps share.

The two twins run 5.4 um apart, one pitch of the M6 straps: their horizontal
wires lie 2.7 um either side of the band's centre line and of each channel's
centre line, and the CLK_LO verticals 5.4 um east of the CLK_HI ones. An M6
strap pair then lies between their horizontal wires and two M5 strap pairs
between their verticals. At 2.16 um apart both twins could take tracks in one
gap between M6 strap pairs: on run lepidolite_ec-full-1 one node of the CLK_HI
north net carried 11.4 fF of coupling to CLK_LO's north net and 7.8 fF to its
north-west net, and the trunk reached lines 0 and 1 24 to 28 ps later than the
tree step's estimate, against at most 10 ps on the other legs. With the twins
apart and the spacing rule in force (run lepidolite_ec-route-9, three root
buffers), the trunk reaches the eight CLK_HI pins at 347.6 to 355.9 ps at SS
and CLK_HI's skew is 66.5 ps. The runs before commit 8e88a6b routed the trunks at the default
spacing, because the rule was written in a form that ``create_ndr`` reads as a
layer range with an invalid value.

Because the PHY is balanced to 590 ps, the lane flops' mean is at least
540 ps, while the latest lane flop is at most 580 ps. A partition's latest lane
flop was 22 ps after its mean on the first pass, so the window is wide enough.
The tree step pads both trunks at their roots by the same number of buffers
until the lane flops' mean in its own estimate reaches 588 ps, less 8 ps, then
delays the register taps to that mean. The estimate knows neither the spacing
rule nor the twins' distance, and with both in force the routed mean comes
about 41 ps below it. Each root buffer adds about 20 ps, so the target of
588 ps takes three, for 590.2 ps estimated and 549.0 ps routed in FUNC_212
(run lepidolite_ec-route-9). The CLK_LO trunk reaches the partition pins 11 to
16 ps before the CLK_HI trunk, so in FUNC_106 the mean stays 2.9 ps short of
540 ps until the ECO pads the CLK_LO pins level with the CLK_HI pins.

Partition tree
--------------

The lane mux's two ICGs and its joining gate are on every lane flop's clock
path. In the wrapper's ICGx1 cells they took 87 ps at SS, and each module
clock gate 38 ps more (run ec_line-eco-2). The partition's flow gives the mux
ICGx4 and an x6 gate, and every module clock gate ICGx3, all in SLVT. On the
routed partition this took the lane flops 50 ps earlier, which brings the
latest one within the 250 ps share.

Top register trees
------------------

The top's registers sit in the line stores' channels, in the strips above and
below the band, in the window region and in the host region. Each column's tap
is at the band's centre line, so a tap's leaf nets crossed the band, up to
232 um, and the registers' arrivals spread over 130 ps. The tree builder
clusters the sinks below each tap within 30 um, so no leaf net crosses the
band, and balances the levels of gated and free branches. The SRAM clock pins
hang on the same trees.

Host clock
----------

In SCAN_SHIFT every tree runs on SCAN_CLK, and on the first pass the HCLK tree
arrived about 600 ps before the CLK_HI tree. A chain of delay buffers between
the shared SCAN_CLK gate and the HCLK root mux brings the HCLK registers to the
mean latency of the top's CLK_HI registers in shift. The functional HCLK tree
keeps its short latency, so the AHB port budgets and the HRESETn bound are not
touched. The chain is sized in the functional modes, where both trees hang on
their root muxes as they do in shift. A scan chain that passes from one tree to the
other carries a lockup latch. The latch is transparent while its clock is low,
so its active edge is the falling one, which the tree builder and the leaf pads
do not balance: the top's ECO hangs a latch whose clock arrives after 575 ps at
SS on either edge on the net ahead of its leaf buffer (run lepidolite_ec-eco-7:
540.0 ps, against 590.2 ps on run lepidolite_ec-eco-5).

Root muxes
----------

Each root mux sits beside its clock pin. The gate that joins SCAN_CLK with
``test_mode`` is shared by the three roots, and on the first pass one AND2x2
drove all three across the west end with a 622 ps slew. It is moved beside
the roots and given a strong cell.


Power and IR drop
=================

A partition's grid ends in M5 straps, which are its power pins, and the top
joins them with via stacks from its M8 and M9 mesh. The SRAMs' M4 supply pins
are joined by M5 straps in a macro grid. Supply arrives from flip-chip bumps
at a 50 um pitch per rail, and the IR analysis feeds each rail at those bump
positions on M9, never over whole straps.

The M8 and M9 straps of the top are 1.6 um wide, 10 um apart for each rail,
with the two rails 5 um apart. The VDD and VSS bumps are half a bump pitch
apart, so both fall on straps of their own rail only when the bump pitch is an
odd multiple of the mesh pitch. 10 um is the coarsest such pitch below the 20 um
of the first grid that lies on the manufacturing grid, and with it every bump
stands on a V8 array instead of feeding M8 through up to 17 um of M9. In the
SRAM band the cells sit in 8 um of rows between the keep-outs of two SRAM
columns, and a BUFx16f clock buffer there draws about 70 uA, which drops about
2 mV over each um of M1 and M2 rail. The core's M5 straps are therefore 2.7 um
apart for each rail, so that no row end is more than about 2.7 um from a strap
of either rail.

The drops of the two levels add, so the 2.5% static limit per rail is split
as 0.8% within the partition and 1.7% on the top grid. The top's analysis
must carry each partition's power, taken from that partition's own run, as a
load on the top grid. The SRAMs are counted at 3.0 mW per coefficient SRAM and
1.5 mW for the twiddle SRAM.


Timing budget
=============

Setup is closed at SS, 0.63 V, 100 C with a 5% derate on launch and capture.
At CLK_HI the logic between two flops is kept to about 600 ps at placement.

.. list-table:: Budget of one CLK_HI cycle
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 884.6
   * - Setup uncertainty
     - 25
   * - Flop clock-to-output plus setup, scan flops
     - about 110
   * - Logic at placement, 600 ps with the 5% data derate
     - 630
   * - Clock derate after the common point, 5% of up to 290 ps on each side
     - about 29
   * - Left for wire growth after routing and for skew between the two flops
     - about 90

An SRAM read takes 218 ps from the clock in the Liberty model, which is
typical-only, so it is derated by 10% to 240 ps. The read is therefore followed
only by its bank's syndrome, a 2:1 bank select and a register in the same
cycle, and an SRAM input is driven from a register through at most one mux.
Every multiplier is pipelined over two stages. At most 35% of the cells are
SLVT.

No single-cycle path of the top spans more than about 250 um of the floorplan,
and a select flop drives at most about 16 loads. A select with more loads is
kept in several flops, one for each group of bits. The top's synthesis keeps
every flop of the RTL apart and leaves state registers in their RTL encoding,
so the copies survive and each register keeps its RTL name.

The top-link ports are flop to flop with only wire and buffers between, and
each such path has one CLK_HI period in both modes. Line ports leave the lane
60% of the lane period (531 ps at CLK_HI, 1061 ps at CLK_LO) after the 40% that
the PHY side takes.

The partition's own constraints give its line inputs less than that 60%, since
at the top each line input reaches the partition's pin later than the PHY's
40%. The top's line budgets carry the PHY's offset from the lane flops' mean,
at most 50 ps once the mean is at least 540 ps; the port buffer and its wire to
the partition's pin take about 20 ps; and the top counts from a register on
another branch of the trunk, late-derated, while the partition's flops are
early-derated behind about 300 ps of trunk, which costs about 30 ps and up to
20 ps more on a line whose lanes sit early. The partition's line inputs
therefore have an input -max 115 ps above the 40% and an input -min of -30 ps.
In run lepidolite_ec-route-5, built with the 40% alone, line_sample_valid had
+84.0 ps at the partition and -62.4 ps in flat timing at SS, and its hold at
the top fell 25.3 ps short at FF.

line_sample_valid has an input -min of -50 ps. It feeds the head's sign path,
about 300 ps at SS, and short paths to the pending flags that leave the sign
path after two cells. A hold buffer at the top delays both branches, and the
top's ECO had put two before this pin (about 58 ps at SS), which left flat
timing 9.0 ps short of setup on the sign path (run lepidolite_ec-trim-1). The
partition therefore takes 20 ps more of the top's hold on this pin than on the
other line inputs, and its ECO delays the pending flags' branches alone.

The partition's timing views carry no derate inside the partition: the
model writer of the STA sets set_timing_derate aside, as it does the port
budgets. A setup or hold check at a partition pin is therefore read at the top
without the 5% on the partition's own part of the path, on line_sample_valid's
sign path about 24 ps at SS (run lepidolite_ec-trim-1: +15.6 ps at the top's
sign-off, -9.0 ps in flat timing). Flat timing (``make check-flat``) reads both
levels with the derate and stands in for the missing part.


Estimates
=========

The SRAM views (fakeram7_2048x39 and fakeram_256x64) are abstract, with LEF
and Liberty but no layout, and their Liberty is typical-only. Every figure that
rests on them is an estimate. This covers the SRAM read time, the SRAM power,
the band and column sizes, and any slack or IR drop computed with them. The
cell counts above are planning figures. Cell counts, slack, insertion delay and
IR drop will come from the first synthesis, placement and clock-tree runs, and
this specification quotes none.


Changes to the plan
===================

The architecture plan (Lepidolite-EC architecture) fixed the names. These were
added or changed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Name or rule
     - Change and reason
   * - ``stat_drop_toggle``
     - Added as a partition output. The sticky drop bit lives in the top's
       CLK_HI registers, and a toggle from a lane flop reaches them without a
       pulse that CLK_HI could miss in FUNC_106.
   * - ``stat_clk_lo``
     - Added as a partition output. It carries the lane's present clock to
       LINE_STATUS.CLK_LO, so you can read back which clock a line runs on.
   * - Head update
     - The LMS update is delayed by exactly three samples and applied to all
       taps in one cycle, in place of two half updates over two cycles. With
       half updates, whether the second half landed before the next sample
       depended on the sample spacing. With the fixed delay the result is
       deterministic at any legal cadence and the model matches the RTL bit
       for bit.
   * - ``phy_aligned``
     - Added to the lane. Switch requests are ignored after reset until the
       PHY's request matches the lane's clock.
   * - Window stop and protection
     - The engine stops only at the end of a visit, WINDOW_BUSY is added, a
       host coefficient write to a visited line gets ERROR, and a profile
       change waits for the visit to end. A preload or a profile change during
       a visit was otherwise corrupted by pass B.
   * - Twiddle SRAM access
     - A host access has priority over the engine's twiddle reads, and the
       engine stalls for one cycle.
   * - Register names
     - The plan named no registers. The register map is new.
   * - Tone pipeline
     - The correction and class of a read take a register stage of their own
       on the top, so the error tone leaves after 11 lane cycles instead of
       10. In one cycle with the top output register they missed timing at
       placement, because the line store spans its whole channel.
   * - Increments on one bank
     - An increment no longer holds its bank until its write. Each line has
       two increment slots, and a second increment of a word takes the first
       one's sum. With the extra read stage, one increment at a time per bank
       could not keep up with one lane increment every four cycles.
   * - Host access beside lane increments
     - A host access no longer waits for queued lane increments, and a host
       write no longer waits until its bank has no increment between read and
       write. It cancels the owed write of older increments of the same word
       instead. With one lane increment every four cycles on one bank, a host
       write had waited without end.
