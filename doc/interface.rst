Recorder-MTE interface
======================

This document gives what is seen at the engine's ports and registers, in enough detail to verify
from. The design behind it is in :doc:`spec`.

Ports
-----

All clk_core ports are timed against clk_core, the ring ports against clk_ring. Every input is
captured in a flop at the port with no logic in front, except ``dsp_report_ready``, and every
output comes straight from a flop.

=========================  ===  =====  =====  ==================================================
port                       dir  width  side   meaning
=========================  ===  =====  =====  ==================================================
clk_core                   in   1      west   115.2 MHz main clock
rst_core_n                 in   1      west   core reset, low active, asynchronous assertion
rf_iq                      in   32     west   sample, I in bits 15:0, Q in bits 31:16
rf_iq_valid                in   1      west   one-cycle strobe per sample
rf_freq_word               out  24     west   NCO frequency word in use
rf_timing_adjust           out  16     west   signed timing correction, held between updates
rf_timing_adjust_valid     out  1      west   one-cycle strobe with each new rf_timing_adjust
dsp_report_data            out  32     east   report word
dsp_report_valid           out  1      east   report word valid
dsp_report_ready           in   1      east   DSP takes the word at this edge
dsp_wake                   in   1      east   one-cycle wake strobe
dsp_sleep_count            in   24     east   sample periods slept, valid with dsp_wake
clk_ring                   in   1      east   38.4 MHz ring clock
rst_ring_n                 in   1      east   ring reset, low active, asynchronous assertion
ring_in_data               in   8      east   ring byte in
ring_in_valid              in   1      east   ring byte in valid
ring_out_data              out  8      east   ring byte out
ring_out_valid             out  1      east   ring byte out valid
shm_in_valid               in   1      north  DSP request valid
shm_in_addr                in   24     north  DSP request address
shm_in_wdata               in   64     north  DSP request write data
shm_in_strb                in   8      north  DSP request byte strobes
shm_out_*                  out  97     south  the same four fields, two cycles later
scan_en                    in   1      south  scan shift enable
test_mode                  in   1      south  test mode, bypasses the reset synchronizers
scan_in                    in   4      south  scan chain inputs
scan_out                   out  4      south  scan chain outputs
=========================  ===  =====  =====  ==================================================

Samples arrive one every 60 clk_core cycles, never closer than 56 cycles. After a ``dsp_wake``
the DSP sends no sample for at least 64 cycles. A sample accepted in the same cycle as
``dsp_wake`` belongs before the sleep. In functional operation ``scan_en`` and
``test_mode`` are low.

Resets
------

When a reset pin rises before clock edge E0 of its domain, the domain leaves reset after E1, and
the first transfer that its ports accept is the one sampled at E2, the third rising edge after
the pin rises. A transfer presented at E1 or earlier is ignored.

===========================  ==================================================================
while clk_core is in reset   seen at the ports
===========================  ==================================================================
rf_iq_valid, dsp_wake        ignored
dsp_report_valid             low
rf_freq_word                 0
rf_timing_adjust, _valid     0
ring ports                   keep working; reads return the ring's register values, and status
                             registers keep their last values
shm                          unaffected
===========================  ==================================================================

===========================  ==================================================================
while clk_ring is in reset   seen at the ports
===========================  ==================================================================
ring_in_valid                ignored; bytes are neither served nor forwarded
ring_out_valid, _data        0
core ports                   keep working on the configuration the core holds
shm                          unaffected
===========================  ==================================================================

After a core reset the core starts from reset values (tracking off, no cell filled, frequency word
0) and asks the ring for the whole register file. The ring sends every configuration register,
lowest address first, so ``CTRL`` arrives last. Filled cells are filled again as their
``CELL_PCI_HI`` registers arrive, and tracking restarts with a search when ``CTRL`` turns
``TRACK_EN`` on. After a ring reset the ring's registers take their reset values and are sent to the core in the
same way, so the core stops tracking (``TRACK_EN`` is 0 again). The ring accepts writes from E2
on, and a read returns the written value at once, but a write reaches the core only after the
reload's ``CTRL``, so the core always takes the reset values first. For example, ``CTRL`` = 0x07
written at E2 stops tracking when the reload's ``CTRL`` arrives and then starts it again, with the
time base restarted and the frequency word at ``FREQ_INIT`` (0 unless it was written too). The
status registers read 0 after a ring reset until the core has sent them again, which is complete
at most 74 clk_ring cycles after ``rst_ring_n`` rises while the core's status values hold still.
The reload-done bit of ``STATE`` is clear from then until ``CTRL`` of the reload has reached the
core. A wake strobe
that arrives before the reload is complete is acted on at once (phase and frame jump), but no
search starts until ``TRACK_EN`` is on and the serving cell is filled.

Through bus
-----------

The value on ``shm_in_*`` during cycle c appears on ``shm_out_*`` during cycle c + 2, in every
cycle, whatever either reset does. The two stages have no reset, so after power-up the outputs are
unknown until two cycles of defined input have passed.

Sample and loop ports
---------------------

Every accepted sample is rotated by the NCO and written into the ring. ``rf_freq_word`` changes
only at a tracking start (to ``FREQ_INIT``) and at a loop update. A loop update from the subframe
whose last sample has index A takes effect between the acceptance of samples A + 479 and A + 480,
so sample A + 480 is the first one whose phase step uses the new word. ``rf_timing_adjust`` takes
the new timing correction in the same cycle as ``rf_freq_word`` and ``rf_timing_adjust_valid`` is
high for that one cycle. A tracking start loads ``rf_freq_word`` and leaves ``rf_timing_adjust``
as it is, with no strobe.

``LOOP_EN`` is taken when a subframe ends. An update computed then takes effect at sample A + 480
even if ``LOOP_EN`` goes off or a wake arrives in between. A subframe that ends with ``LOOP_EN``
off gives no update, and ``TRACK_EN`` going to 0 cancels a pending update.

Report stream
-------------

A word moves at a rising edge where ``dsp_report_valid`` and ``dsp_report_ready`` are both high.
``dsp_report_data`` holds while valid is high and ready is low. Words are never dropped or
repeated. Each report is sent whole and reports are never interleaved.

Measurement report, six words, one for each active cell at a report boundary, cells in ascending
order:

====  ===========  ========================================================================
word  bits         content
====  ===========  ========================================================================
0     31:28        1
0     27:24        cell index (0 is the serving cell)
0     16:8         PCI with which the cell was filled when the boundary began
0     7:0          tracked slots in this interval, saturating at 255
1     31:0         RSRP from the RSRP accumulator and the three lag sums, 0 when below 0
2     31:0         RSSI accumulator
3     31:16, 15:0  lag 1 Doppler accumulator, bits 31:16 of Q and of I
4     31:16, 15:0  lag 2 Doppler accumulator, bits 31:16 of Q and of I
5     31:16, 15:0  lag 3 Doppler accumulator, bits 31:16 of Q and of I
====  ===========  ========================================================================

RSSI grows with every tracked slot, and the Doppler sums at the end of every complete subframe.
Word 1 is formed at the boundary from the magnitudes of the full lag sums over the interval,
``(2 |lag 1| + |lag 2| + |lag 3|) >> 3``, plus the RSRP accumulator, which stands in for the lags
that a cell's history leaves out after it joins or after an incomplete subframe. A carrier offset
of a cell against the NCO turns the lag sums but leaves their magnitudes, so word 1 does not
depend on it. A lone cell with the channel estimate h on every NRS element adds
``4 |h|^2 / 256`` to RSRP a complete subframe, so a DSP that divides word 1 by the tracked slots
of word 0 reads ``2 |h|^2 / 256`` when no slot was skipped. The specification (Measurement) gives
the rule and its accuracy.

Search report, four words, one after every window search:

====  =====  ===================================================================================
word  bits   content
====  =====  ===================================================================================
0     31:28  2
0     27:24  window searches completed since the last accepted ``dsp_wake``, saturating at 15
0     23:16  best offset d, two's complement (-32 to 31)
0     15:8   offsets tested on both NRS symbols (64)
0     4:0    slot searched
1     31:0   bits 35:4 of the search's metric M when M is above 0, else 0
2     31:0   cycles from the pause of ring writes to the search's last metric
3     15:0   longest transform of this search, in cycles
====  =====  ===================================================================================

Bits not listed are 0.

Bits 27:24 of word 0 count the window searches completed since the last accepted ``dsp_wake``
strobe, this search included. A search is completed at the rising edge at which its word 0 enters
the report queue. A strobe that the core accepts (``dsp_wake`` high at a rising clk_core edge E
while the core is out of reset) takes effect at edge E + 1, and a search completed at E + 1 or
earlier counts before it. A wake during a search therefore makes that search the first one after
the wake, and the search that the held wake then arms reports 2. A core reset clears the count.
Searches armed by a tracking start count like those armed by a wake, and a tracking stop or a ring
reset leaves the count as it is. The DSP reads from it how many searches a wake took.

The ports do not show the edge at which word 0 enters the queue. It lies after the search's last
sample (spos 30 of slot n + 1) and no later than the edge at which word 0 appears on
``dsp_report_data``. For a wake accepted inside that window, both outcomes are correct: the report
counts its search before the wake (and the next search reports 1), or after it (this report 1,
the next 2).

Register ring
-------------

The ring carries 3-byte frames. A frame is three bytes on consecutive clk_ring cycles with
``ring_in_valid`` high. The byte position counts from the first valid cycle after an idle cycle,
so a fourth consecutive valid byte starts a new frame.

====  ========  ======================================
byte  bits      content
====  ========  ======================================
0     7         1 for a write, 0 for a read
0     6         done, set by the node that served it
0     5:0       node address (this engine is 5)
1     7:0       register address
2     7:0       write data, or read data on return
====  ========  ======================================

Every byte leaves on ``ring_out_*`` exactly four clk_ring cycles after it arrived. A complete
frame with done clear and node address 5 is served: its done bit is set on the way out, a read
replaces byte 2 with the register's value, and a write stores byte 2 and forwards it unchanged.
Every other byte passes unchanged, including partial frames (runs of one or two bytes), frames for
other nodes and frames already done. A read returns the ring's copy of a register, so a read right
after a write returns the new value even before the core has it. Writes to read-only or unused
addresses are ignored, but the frame is still marked done. Unused addresses and unused bits read
0.

Registers
---------

=========  ==============  =====  ===========  ================================================
address    name            reset  access       fields
=========  ==============  =====  ===========  ================================================
0x00 + 2k  CELL_PCI_LO[k]  0x00   read/write   PCI bits 7:0 of cell k (k = 0 to 15)
0x01 + 2k  CELL_PCI_HI[k]  0x00   read/write   bit 0 PCI bit 8, bit 7 enable
0x20       LOOP_GAIN       0x66   read/write   bits 3:0 KF, bits 7:4 KT
0x21       COUPLING        0x0C   read/write   bits 3:0 KC
0x22       REPORT          0x01   read/write   bits 3:0 report interval minus one, in
                                               complete subframes
0x23       FREQ_INIT_0     0x00   read/write   FREQ_INIT bits 7:0
0x24       FREQ_INIT_1     0x00   read/write   FREQ_INIT bits 15:8
0x25       FREQ_INIT_2     0x00   read/write   FREQ_INIT bits 23:16
0x26       CTRL            0x00   read/write   bit 0 TRACK_EN, bit 1 LOOP_EN, bit 2 REPORT_EN
0x30       STATE           0x00   read only    bits 1:0 state (0 idle, 1 search, 2 track),
                                               bit 2 fill busy, bit 3 reload done
0x31       FILLED_0        0x00   read only    cells 7 to 0 filled
0x32       FILLED_1        0x00   read only    cells 15 to 8 filled
0x33       SEARCH_OFFSET   0x00   read only    best offset of the last search
0x34       OVERRUNS        0x00   read only    slots skipped for lack of time, saturating
0x35       XFORM_MAX_0     0x00   read only    longest transform since core reset, bits 7:0
0x36       XFORM_MAX_1     0x00   read only    bits 15:8
0x37       SEARCHES        0x00   read only    searches completed, modulo 256
0x3F       ID              0x4D   read only    engine identity
=========  ==============  =====  ===========  ================================================

The status registers 0x30 to 0x37 are copies that the core sends to the ring when a value
changes, one byte at a time and lowest address first, so a read lags the core. When all eight
change together, the last one reaches the ring at most 64 clk_ring cycles after the change, or 71
cycles if a status transfer was already under way.

Cell 0 is the serving cell. To add or change a cell, write ``CELL_PCI_LO`` and then
``CELL_PCI_HI`` with the enable bit. The core fills the cell's NRS sequences when
``CELL_PCI_HI`` arrives with the enable bit set. A ``CELL_PCI_LO`` write, or a ``CELL_PCI_HI``
write with the enable bit clear, removes the cell from the active set at once until its next
fill, so it sends no report at the next boundary. A filled cell joins the measurements at the next
report boundary.

Writing ``TRACK_EN`` from 0 to 1 restarts the time base (the next sample gets index 0 and frame
position 0), loads ``FREQ_INIT`` into the frequency word and arms a search. Writing it to 0 stops
tracking and any search at once, and the frequency word holds. ``LOOP_EN`` takes effect at the
next subframe end and ``REPORT_EN`` at the next report boundary.

Transfers to the core
~~~~~~~~~~~~~~~~~~~~~

Each configuration register has a dirty bit that a write sets. The ring sends the lowest dirty
register next and clears its dirty bit when it loads the held data. After a ring reset it first
sends the reset values of all 39 registers in address order, and the dirty registers follow. Back-to-back transfers start 7 to 9 clk_ring cycles apart, because
each edge of the four-phase handshake passes a two-stage synchronizer that takes it at the first
or the second edge of the receiving clock. The core applies each register when it arrives.

Where requests meet
-------------------

=========================================  ==================================================
case                                       outcome
=========================================  ==================================================
ring write and window read in one cycle    the read goes first, the write waits in the
                                           holding buffer and keeps its order
window read of a sample still in the       cannot happen: a window starts only after its
holding buffer                             last sample is in the SRAM
two transform reads or writes on one bank  cannot happen: the bank mapping gives the four
in one cycle                               reads and four writes of a cycle four banks
bin read for measurement during a          waits until the transform's port A is free (load
transform                                  phase or idle)
report queue full                          the measurement unit waits; nothing is dropped;
                                           if the next slot's first window is due meanwhile,
                                           that slot is skipped and OVERRUNS counts it
measurement or transform busy when a       the slot is skipped and OVERRUNS counts it
window is due
register write while that register is      the register is dirty again and is sent again,
being sent                                 so the core ends with the last value written
writes to several registers between        sent lowest address first, so the order of
transfers                                  arrival at the core is free of the order written
register write while a slot's              it may or may not apply to that subframe's end
measurement runs                           and boundary
wake or TRACK_EN write to 0 while a        the step that is running (slot, subframe end or
slot's measurement, its subframe end or    boundary) completes and the later ones are
its boundary runs                          dropped, so a report is never cut; an update from
                                           a completed subframe end still takes effect after
                                           a wake and is cancelled by TRACK_EN going to 0
cell register write while that cell's      the report carries the PCI with which the cell
report waits for queue room                was filled when the boundary began, also when
                                           the write drops the cell or a new fill ends
                                           before the report is sent
CELL_PCI_HI while the cell is filling      the fill restarts; the cell counts as filled only
                                           after the last one
cell 0 filled again while a search         the best offset of that search is free, and the
collects or runs                           next search uses the new cell
dsp_wake during a search                   held, and acted on after the sample at which
                                           writes resume; a new search is armed
two dsp_wake strobes during one search     the counts add and act as one wake, since both
                                           the phase and the frame jump are sums; the phase
                                           takes the sum modulo 2^24 and the frame position
                                           the whole sum modulo 19200
dsp_wake while tracking                    acted on at once; tracking stops and a search is
                                           armed
ring write during the reload after a       stored at once, so a read returns it; sent after
ring reset                                 the reload's CTRL, so the core takes the reset
                                           values first and the write after them
ring reset while tracking                  tracking stops when the reload's CTRL reaches the
                                           core; STATE's reload-done bit is clear until then
core reset during a transfer to the core   the transfer completes or is dropped; either way
                                           the reload after the reset sends every register
ring reset during a transfer to the core   the held data has no reset, so the core captures
                                           either the complete old word or nothing
=========================================  ==================================================
