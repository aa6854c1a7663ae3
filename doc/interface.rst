=======================
Lepidolite-EC interface
=======================

Lepidolite-EC connects to eight G.fast PHYs, one per line, and to a host on a
32-bit AHB-Lite bus. Each line interface carries the time-domain samples, the
tones, the cancelled outputs and a profile handshake, and runs on the lane
clock of that line (CLK_HI in the 212 profile, CLK_LO in the 106 profile). The
host interface runs on HCLK. This document gives what you see at the ports and
registers. The design behind it, including the arithmetic of every output, is
in the specification (Lepidolite-EC specification).


Block ports
===========

``N`` is the line number, 0 to 7. The lane clock of line N is CLK_HI in the 212
profile and CLK_LO in the 106 profile. A line budget is the share of the lane
period taken outside the block, counted from the mean clock arrival at the
lane registers (40% is 354 ps at CLK_HI and 708 ps at CLK_LO). Every line
output comes from a flop.

.. list-table::
   :header-rows: 1
   :widths: 26 8 7 12 29 18

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
     - Budget
   * - ``lineN_phy_lo``
     - 1
     - in
     - lane N
     - PHY's profile request, 1 for 106
     - 40% of lane period
   * - ``lineN_sample_valid``
     - 1
     - in
     - lane N
     - A sample is offered in this cycle
     - 40% of lane period
   * - ``lineN_tx_ref``
     - 14
     - in
     - lane N
     - Transmit reference sample
     - 40% of lane period
   * - ``lineN_rx_sample``
     - 14
     - in
     - lane N
     - Receive sample
     - 40% of lane period
   * - ``lineN_clean_valid``
     - 1
     - out
     - lane N
     - A cancelled sample is on ``lineN_rx_clean``
     - 40% of lane period
   * - ``lineN_rx_clean``
     - 16
     - out
     - lane N
     - Cancelled receive sample, LSB a quarter of the receive sample's LSB
     - 40% of lane period
   * - ``lineN_tone_valid``
     - 1
     - in
     - lane N
     - A tone is offered
     - 40% of lane period
   * - ``lineN_tone_ready``
     - 1
     - out
     - lane N
     - The lane takes a tone in this cycle
     - 40% of lane period
   * - ``lineN_tone_index``
     - 12
     - in
     - lane N
     - Tone index k
     - 40% of lane period
   * - ``lineN_tone_tx_re``, ``lineN_tone_tx_im``
     - 16 each
     - in
     - lane N
     - Transmit tone Tx
     - 40% of lane period
   * - ``lineN_tone_rx_re``, ``lineN_tone_rx_im``
     - 16 each
     - in
     - lane N
     - Receive tone Rx
     - 40% of lane period
   * - ``lineN_err_valid``
     - 1
     - out
     - lane N
     - An error tone is on ``lineN_err_re`` and ``lineN_err_im``
     - 40% of lane period
   * - ``lineN_err_re``, ``lineN_err_im``
     - 16 each
     - out
     - lane N
     - Error tone E
     - 40% of lane period
   * - ``lineN_clk_lo``
     - 1
     - out
     - lane N
     - Clock the lane runs on, 1 for CLK_LO
     - 40% of lane period
   * - ``HSEL``, ``HADDR[17:0]``, ``HTRANS[1:0]``, ``HWRITE``, ``HSIZE[2:0]``,
       ``HWDATA[31:0]``, ``HREADY``
     -
     - in
     - HCLK
     - AHB-Lite address and data phase
     - 2.2 ns input delay
   * - ``HREADYOUT``, ``HRESP``, ``HRDATA[31:0]``
     -
     - out
     - HCLK
     - AHB-Lite response
     - 2.2 ns output delay
   * - ``CLK_HI``
     - 1
     - in
     -
     - 1,130.496 MHz lane and top clock
     -
   * - ``CLK_LO``
     - 1
     - in
     -
     - 565.248 MHz, edges aligned with CLK_HI
     -
   * - ``HCLK``
     - 1
     - in
     -
     - 250 MHz host clock, asynchronous
     -
   * - ``SCAN_CLK``
     - 1
     - in
     -
     - 100 MHz shift clock
     -
   * - ``rst_n``
     - 1
     - in
     - none
     - Reset of the CLK_HI, CLK_LO and lane domains, active low
     - asynchronous, synchronized inside
   * - ``HRESETn``
     - 1
     - in
     - HCLK
     - Reset of the HCLK domain, active low, released synchronously to HCLK
     - 2.2 ns input delay
   * - ``test_mode``
     - 1
     - in
     - none
     - Puts SCAN_CLK on every clock tree
     - static
   * - ``scan_en``
     - 1
     - in
     - SCAN_CLK
     - Scan shift enable
     - 4 ns (40% of SCAN_CLK)
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - 18 each
     - in, out
     - SCAN_CLK
     - Chains 2N and 2N+1 run through line N, chains 16 and 17 through the top
     - 4 ns (40% of SCAN_CLK)

HBURST, HPROT and HMASTLOCK are not ports, because the slave ignores them.


Partition ports
===============

The line ports of ``ec_line`` carry the block's names without the line number
(``line_tx_ref`` at the partition is ``line3_tx_ref`` at the block for line 3).
Their budget is 45% of the lane period, which leaves 5% of the block's 60% for
the top's port buffer and the wire to the die edge.

Every top-link port is a flop output on the sending side and a flop input on
the receiving side. Its budget is 50% of the CLK_HI period (442 ps) outside the
partition, counted against CLK_HI in both functional modes, because the top
always runs on CLK_HI.

.. list-table::
   :header-rows: 1
   :widths: 30 8 7 12 26 17

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
     - Budget
   * - ``line_*`` (as at the block)
     - 159 in all
     - in, out
     - lane
     - As at the block
     - 45% of lane period
   * - ``coef_rd_toggle``
     - 1
     - out
     - lane
     - Inverts once per read request
     - 442 ps, CLK_HI
   * - ``coef_rd_index``
     - 12
     - out
     - lane
     - Tone index of the read
     - 442 ps, CLK_HI
   * - ``coef_inc_toggle``
     - 1
     - out
     - lane
     - Inverts once per increment
     - 442 ps, CLK_HI
   * - ``coef_inc_index``
     - 12
     - out
     - lane
     - Tone index of the increment
     - 442 ps, CLK_HI
   * - ``coef_inc_re``, ``coef_inc_im``
     - 16 each
     - out
     - lane
     - Increment of C(k)
     - 442 ps, CLK_HI
   * - ``coef_rsp_toggle``
     - 1
     - in
     - CLK_HI
     - Inverts once per read response
     - 442 ps, CLK_HI
   * - ``coef_rsp_re``, ``coef_rsp_im``
     - 16 each
     - in
     - CLK_HI
     - C(k), corrected
     - 442 ps, CLK_HI
   * - ``coef_rsp_error``
     - 1
     - in
     - CLK_HI
     - The word was uncorrectable
     - 442 ps, CLK_HI
   * - ``cfg_clk_lo``
     - 1
     - in
     - CLK_HI
     - Profile written by the host, 1 for 106
     - 442 ps, CLK_HI
   * - ``cfg_freeze``
     - 1
     - in
     - CLK_HI
     - Stops head and tone updates
     - 442 ps, CLK_HI
   * - ``cfg_head_shift``, ``cfg_tone_shift``
     - 4 each
     - in
     - CLK_HI
     - Step shifts s and t
     - 442 ps, CLK_HI
   * - ``stat_drop_toggle``
     - 1
     - out
     - lane
     - Inverts once per dropped sample
     - 442 ps, CLK_HI
   * - ``stat_clk_lo``
     - 1
     - out
     - lane
     - Clock the lane runs on, equal to ``line_clk_lo``
     - 442 ps, CLK_HI
   * - ``CLK_HI``, ``CLK_LO``
     - 1 each
     - in
     -
     - Lane mux legs, SCAN_CLK on both in SCAN_SHIFT
     -
   * - ``rst_n``
     - 1
     - in
     - none
     - Reset, active low
     - asynchronous, synchronized inside
   * - ``test_mode``
     - 1
     - in
     - none
     - Scan clocking of the lane mux
     - static
   * - ``scan_en``
     - 1
     - in
     - SCAN_CLK
     - Scan shift enable
     - 4 ns (40% of SCAN_CLK)
   * - ``scan_in``, ``scan_out``
     - 2 each
     - in, out
     - SCAN_CLK
     - Two scan chains, stitched by the flow (the RTL ties ``scan_out`` to 0)
     - 4 ns (40% of SCAN_CLK)


Line protocols
==============

Samples
-------

The PHY offers a sample by holding ``line_sample_valid`` high for one lane
cycle with ``line_tx_ref`` and ``line_rx_sample``. It sends three samples in
every eight lane cycles (the 3, 3, 2 cadence), and the lane processes every
valid that comes at least two lane cycles after the last accepted one. A valid
that comes less than two lane cycles after the last accepted valid is dropped.
It produces no cancelled sample, it sets LINE_STATUS.SAMPLE_DROP, and the
samples before and after it are processed as usual.

For each accepted sample the lane raises ``line_clean_valid`` for one lane
cycle with the cancelled sample on ``line_rx_clean``. Cancelled samples leave
in sample order with a fixed latency (6 lane cycles after the edge that
registers the sample). There is no back-pressure, so the PHY must take every
cancelled sample.

Tones
-----

A tone moves on each lane edge at which ``line_tone_valid`` and
``line_tone_ready`` are both high. The lane takes the index, Tx and Rx in that
cycle into an eight-entry FIFO. ``line_tone_ready`` is high when the FIFO is
not full, no profile switch is in progress and the lane is out of reset. The
PHY may change or withdraw an offer in any cycle in which no transfer occurs.

The lane processes one tone every four lane cycles. A line needs one every 5.75
lane cycles on average, so the FIFO absorbs the PHY's bursts. In the 106
profile the PHY sends tones 0 to 2047. A higher index is processed like any
other, but the window engine does not visit it.

For each tone the lane raises ``line_err_valid`` for one lane cycle with the
error tone on ``line_err_re`` and ``line_err_im``. Error tones leave in tone
order and carry no index. A tone starts on the edge that takes it, or four
lane cycles after the previous tone started if that is later. Its error tone
leaves 11 lane cycles after the tone starts in the 212 profile and 8 in the 106
profile. There is no back-pressure.

Profile switch
--------------

The lane changes its clock only when the PHY has stopped, and both the host
and the PHY must ask for the change. You request it by writing
LINE_CTRL[N].PROFILE_LO, which drives ``cfg_clk_lo``. The PHY requests it on
``line_phy_lo``. The two requests may come in either order.

#. The PHY completes its last sample and tone at the old profile and then sets
   ``line_phy_lo`` to the new profile, still on the old clock. From then on it
   offers no sample and no tone.
#. The lane waits until ``cfg_clk_lo`` and ``line_phy_lo`` agree and differ
   from ``line_clk_lo``, and until its FIFO and pipelines are empty and its
   output valids low. It then drops ``line_tone_ready`` and switches.
#. ``line_clk_lo`` changes on the first edge of the new lane clock.
#. When the PHY sees ``line_clk_lo`` change, it moves its own clock to the new
   profile and resumes. ``line_tone_ready`` is high again once the new clock
   runs.

No output valid is high across the switch, so the PHY sees every cancelled
sample and error tone once. A host write alone changes nothing at the line
until the PHY asks for the same profile, and a PHY request alone leaves the
lane on its present clock, with the PHY stopped, until the host writes.
LINE_STATUS[N].CLK_LO shows you when the switch is done. The lane clock has no
pulse shorter than half a CLK_HI period at any time.

After every ``rst_n`` the PHY must stop, set ``line_phy_lo`` to 0, move its
clock to CLK_HI and then resume, so it must be told of ``rst_n``, which the
line ports do not show. Until the lane has seen ``line_phy_lo`` equal to
``line_clk_lo`` it ignores every switch request, one pending across the reset
included.


Host interface
==============

A transfer starts on an HCLK edge at which ``HSEL``, ``HREADY`` and
``HTRANS[1]`` are high. NONSEQ and SEQ transfers are treated alike, so a burst
is carried out as single words. IDLE and BUSY get the OKAY response with no
wait state. Write data is taken in the data phase.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Transfer
     - Response
   * - Word to an HCLK-side register
     - OKAY, no wait state
   * - Word to a CLK_HI-side address with the crossing ready
     - ``HREADYOUT`` low until the access is done, then OKAY, after at most 16
       wait states
   * - ``HSIZE`` other than 2, or ``HADDR[1:0]`` other than 0
     - ERROR
   * - Unmapped address
     - ERROR
   * - CLK_HI-side address while HOST_STATUS.CROSSING_READY is 0
     - ERROR, never executed
   * - COEF read of an uncorrectable word
     - ERROR, ``HRDATA`` undefined
   * - COEF write to a line under a window visit
     - ERROR, not executed
   * - Write to a read-only register or field
     - OKAY, ignored

The ERROR response takes two cycles, the first with ``HREADYOUT`` low and
``HRESP`` high and the second with both high. An ERROR for ``HSIZE``,
alignment, an unmapped address or a crossing that is closed when the transfer
starts comes without a wait state. A read of a field that the map does not
list returns 0.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 18 17 9 11 45

   * - Address
     - Name
     - Side
     - Access
     - Fields and reset value
   * - 0x00000
     - ID
     - HCLK
     - RO
     - 0x4C45_4301
   * - 0x00004
     - HOST_STATUS
     - HCLK
     - RO
     - bit 0 CROSSING_READY, 1 when both halves of the crossing are out of
       reset. A transfer that starts 6 HCLK cycles or more after the later of
       the two releases reads 1.
   * - 0x00100 + 0x10 n
     - LINE_CTRL[n]
     - CLK_HI
     - RW
     - bit 0 PROFILE_LO (1 for 106), bit 1 FREEZE, bits 11:8 HEAD_SHIFT,
       bits 15:12 TONE_SHIFT, reset 0
   * - 0x00104 + 0x10 n
     - LINE_STATUS[n]
     - CLK_HI
     - RO, W1C
     - bit 0 SAMPLE_DROP (write 1 to clear), bit 1 WINDOW_BUSY, bit 2 CLK_LO
       (the lane's present clock), reset 0
   * - 0x00200
     - WINDOW_CTRL
     - CLK_HI
     - RW
     - bits 7:0 LINES, bit 8 RUN, reset 0
   * - 0x00204
     - WINDOW_STATUS
     - CLK_HI
     - RO
     - bit 0 BUSY, bits 6:4 LINE, bits 31:16 VISITS, reset 0
   * - 0x00300
     - ECC_INJECT
     - CLK_HI
     - RW
     - bits 5:0 BIT_A, bit 6 EN_A, bits 13:8 BIT_B, bit 14 EN_B, reset 0
   * - 0x00304
     - ECC_CORRECTED
     - CLK_HI
     - RO, write clears
     - bits 15:0, count of decoded reads with a corrected word, a check-bit
       error included, saturating, reset 0
   * - 0x00308
     - ECC_UNCORRECTABLE
     - CLK_HI
     - RO, write clears
     - bits 15:0, count of decoded reads with an uncorrectable word,
       saturating, reset 0
   * - 0x10000 + 8 i
     - TWIDDLE[i] low
     - CLK_HI
     - RW
     - Write loads the staging register, read returns bits 31:0 of word i
   * - 0x10004 + 8 i
     - TWIDDLE[i] high
     - CLK_HI
     - RW
     - Write stores {HWDATA, staging} in word i, read returns bits 63:32
   * - 0x20000 + 0x4000 n + 4 k
     - COEF[n][k]
     - CLK_HI
     - RW
     - {im[15:0], re[15:0]} of tone k of line n

n is 0 to 7, i is 0 to 255 and k is 0 to 4095. Every other address is
unmapped.

LINE_CTRL. PROFILE_LO drives ``cfg_clk_lo``, but while the window engine visits
the line a change waits for the end of the visit. FREEZE stops the head and
tone updates. HEAD_SHIFT and TONE_SHIFT are the step shifts s and t. A change
of FREEZE or of a shift is in force on every lane edge after the OKAY of its
write. Before that, samples and tones in flight may use either value, and the
fields of one write may reach the lane on different edges.

WINDOW_CTRL and WINDOW_STATUS. The engine visits the lines whose LINES bit is
set, in order 0 to 7, and repeats while RUN is 1. LINES is read at the start of
each visit. With RUN at 1 and LINES at 0 the engine waits, and its next visit
is of the lowest set line. Clearing RUN stops the engine at the end of the
visit in progress, and a new start begins at the lowest set line. BUSY is 1
during a visit. LINE is the line of the visit in progress, or of the last visit
when BUSY is 0. VISITS counts completed visits and wraps.

COEF. A read returns the corrected word. A write encodes the data, applies
ECC_INJECT, and replaces the word. A host read does not write a corrected word
back.

TWIDDLE. The staging register does not record the index, so you must write the
low half of a word and then the high half of the same word. A low-half write
alone changes no SRAM word. The table content is generated by the reference
model from the formulas of the specification, section Window engine.

ECC_INJECT. On the next host COEF write that is executed, the word bits BIT_A
(when EN_A is 1) and BIT_B (when EN_B is 1) are inverted after encoding, and
EN_A and EN_B then clear. A bit number from 39 to 63 inverts nothing, and the
same bit in both fields cancels out. A COEF write that gets ERROR leaves
ECC_INJECT unchanged. One bit gives a correctable word and two bits an
uncorrectable one.

ECC_CORRECTED and ECC_UNCORRECTABLE count the decoded reads of every requester,
lanes, window engine and host, the read of an increment included. Banks that
decode in the same cycle add their counts together. The counters stop at
0xFFFF. A decoded read reaches its counter three CLK_HI cycles after the
line store flags it: the host registers take the flags into a register of
their own, count them, and add the count.


Requests that meet
==================

Coefficient words
-----------------

A coefficient word is met by the lane of its own line (read and increment), the
window engine (pass A read and pass B increment) and the host (read and
write). Each bank serves lane read, lane increment, host access and window
access in that order of priority. An increment of a word that another
increment still owes a write takes that increment's sum, so two increments of
one word are both applied. An increment starts with its read and a host write
with its write. A host write cancels the write of every increment of the same
word that started before it, so the host data is never overwritten by an older
increment. A host access never waits for lane increments beyond the bound
given in the specification, section Host wait in the store.

The outcomes below are given against SRAM cycles, which the ports do not
show. A lane increment is written at most 19 CLK_HI cycles after its error tone
leaves the lane, unless a host write cancels it or its word is uncorrectable. A
line in the 106 profile sets this bound. A window increment is written before
WINDOW_STATUS.BUSY falls at the end of its visit.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Request
     - Meets
     - Outcome
   * - Lane read
     - Lane increment, window increment or host write
     - The read returns the word as left by every write that completed before
       the read's SRAM cycle. In the same cycle as a write, the read wins and
       returns the old word.
   * - Lane read
     - Host read or window read
     - Both return the same word. The order is free.
   * - Lane increment
     - Lane increment
     - Both are applied, in either order.
   * - Lane increment
     - Window increment
     - Both are applied, in either order.
   * - Lane increment
     - Host write
     - The one that the bank starts first is applied first. Host write then
       increment leaves the host data plus the increment. Increment then host
       write leaves the host data, even when the increment's write was still
       owed, because the host write cancels it.
   * - Lane or window increment
     - Host read or window read
     - The read returns the old or the new word.
   * - Window increment or window read
     - Host write
     - They cannot meet. A host write to a line under a visit gets ERROR.
   * - Window read
     - Host read
     - Both return the same word. The order is free.
   * - Any increment
     - Uncorrectable word
     - The increment is dropped and the word is left as it is.

Host transfers are carried out one at a time, so a host read after a host
write to the same word returns that write's data, plus any increments applied
since. The window engine increments each tone once per visit.

Twiddle SRAM
------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Request
     - Meets
     - Outcome
   * - Host read or high-half write
     - Window twiddle read
     - The host goes first and the engine stalls for one cycle. A read after a
       write returns the new word.
   * - Host low-half write
     - Window twiddle read
     - They do not meet. The write goes to the staging register.

Register writes
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Request
     - Meets
     - Outcome
   * - LINE_CTRL[n].PROFILE_LO write
     - Window visit of line n
     - ``cfg_clk_lo`` changes after the visit ends.
   * - LINE_CTRL[n].PROFILE_LO write
     - PHY request on ``line_phy_lo``
     - The order is free. The switch starts when both agree.
   * - LINE_CTRL[n].PROFILE_LO write
     - Switch in progress
     - The switch completes, and the lane then compares the requests again.
   * - LINE_STATUS[n] write 1 to SAMPLE_DROP
     - A drop in the same cycle
     - The bit stays 1.
   * - ECC counter write
     - A count in the same cycle
     - The counter is cleared and the count is then added, so it reads 1.
   * - WINDOW_CTRL write
     - Visit in progress
     - The visit completes. New LINES apply from the next visit, and RUN = 0
       stops the engine after this one.


Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Ports
     - During and right after ``rst_n``
     - During and right after ``HRESETn``
   * - Line inputs
     - Ignored. After the release the lane accepts samples and tones from the
       first lane cycle in which ``line_tone_ready`` is high. A sample valid
       before that is ignored and is not counted as a drop.
     - Not affected
   * - Line outputs
     - ``line_clean_valid``, ``line_err_valid`` and ``line_tone_ready`` are
       low. ``line_clk_lo`` is 0 once the CLK_HI leg runs, and its change is
       unrequested if the lane was on CLK_LO. A switch to CLK_LO that meets
       ``rst_n`` may finish first, so ``line_clk_lo`` can rise on a CLK_LO
       edge during ``rst_n`` before it returns to 0. ``line_tone_ready`` rises on the
       third or fourth CLK_HI edge after the release.
     - Not affected
   * - AHB, HCLK-side registers
     - Answered as usual. CROSSING_READY reads 0.
     - ``HREADYOUT`` high and ``HRESP`` OKAY, and no transfer is taken. From
       the first HCLK edge after the release, transfers are answered as usual.
   * - AHB, CLK_HI side
     - ERROR until CROSSING_READY is 1. A transfer waiting for the crossing
       when the reset arrives ends with ERROR, and its write may or may not
       have been executed. Registers read their reset values afterwards.
     - ERROR until CROSSING_READY is 1. An access already in the crossing is
       executed at most once and never replayed. Registers keep their values.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 25 35 40

   * - Reset
     - Low for at least
     - Release
   * - ``rst_n``
     - 24 CLK_HI cycles (21.2 ns)
     - Asynchronous
   * - ``HRESETn``
     - 5 HCLK cycles (20 ns)
     - Synchronous to HCLK

The two resets may overlap and may be released in either order. The
derivation of the minimum lengths is in the specification, section Resets.
