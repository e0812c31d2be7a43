Recorder-MTE scan test
======================

Every flop of the engine is a scan flop with an asynchronous reset (``sg13g2_sdfrbpq``), and
all of them sit on four scan chains that run from ``scan_in[3:0]`` to ``scan_out[3:0]`` on the
south edge. Synthesis maps plain flops, and the layout flow swaps them for scan flops after the
floorplan, stitches the chains by location after global placement and stitches them again by
clock leaf once the clock tree stands, as the :doc:`spec` describes in its section Scan. The chip top's ATPG sees the block through the scan
definition and the shift-mode constraints (``mte_shift.sdc``) that ``make views`` writes.

Scan definition
---------------

``make scan-definition`` writes ``build/views/mte.scandef`` from the final netlist and the chain
order of the stitch. It is a DEF file with a ``SCANCHAINS`` section, one ``ORDERED`` list a chain
from its ``START PIN`` to its ``STOP PIN``, and it is the file that the chip top reads. Each
flop's scan input is ``SCD`` and its output ``Q``. A lockup latch appears with its ``D`` and
``Q`` and ``BITS 0``, because it adds no shift cycle, and a comment line marks where a chain
changes clock. ``build/views/mte_scan_chains.txt`` holds the same order as a plain list, one
element a line with its bit number, pins and clock. Before writing either file the generator
follows every scan connection in the netlist through buffers, and every clock pin back to its
port, and stops on any element that the chain order places differently.

The chains of the base's routed netlist (route-138) and of the wide derivative's (route-142),
as ``views/mte.scandef`` and ``views/wide/mte.scandef`` give them, are below with the spare flops
on each. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Bit 0 is the flop next to
``scan_in``, and the last bit drives ``scan_out``. The derivative's order is in
``views/wide/mte.scandef``.

======  =====  ======  ======  ===============================  ==========================
layout  chain  length  spare   clocks, in shift order           lockup latches
                       flops
======  =====  ======  ======  ===============================  ==========================
base    0      1798    32      clk_core                         none
base    1      1798    76      clk_core                         none
base    2      1798    48      clk_core                         none
base    3      1799    24      clk_core (bits 0 to 493),        ``scan_lockup_0`` after
                               clk_ring (bits 494 to 899),      bit 493 on clk_core,
                               clk_core (bits 900 to 1798)      ``scan_lockup_1`` after
                                                                bit 899 on clk_ring
wide    0      1805    52      clk_core                         none
wide    1      1805    52      clk_core                         none
wide    2      1805    36      clk_core                         none
wide    3      1806    68      clk_core (bits 0 to 497),        ``scan_lockup_0`` after
                               clk_ring (bits 498 to 903),      bit 497 on clk_core,
                               clk_core (bits 904 to 1805)      ``scan_lockup_1`` after
                                                                bit 903 on clk_ring
======  =====  ======  ======  ===============================  ==========================

Each spare flop sits behind a spare clock gate whose test enable is ``scan_en``, so it shifts with
its chain. In a capture cycle an unused spare flop keeps its value, because its gate stays closed.

The 406 flops of the clk_ring domain form one stretch of chain 3. Each lockup latch is clocked by
the flop before it and is open while that clock is low, so the bit that the last flop of one
domain launches reaches the first flop of the other domain half a cycle late, whatever the skew
between the two trees. A later layout may order the chains differently, so the generated file of
the build in hand, not this table, is the reference.

Test protocol
-------------

The tester drives the pins below. Every other input may be held at any constant level.

==============  ===========  ==============  ===============================================
pin             shift        capture         notes
==============  ===========  ==============  ===============================================
test_mode       1            1               bypasses the reset synchronizers
scan_en         1            0               opens the clock gates and blocks the SRAMs
rst_core_n      1            as the ATPG     resets every clk_core flop while low
                             sets it
rst_ring_n      1            as the ATPG     resets every clk_ring flop while low
                             sets it
clk_core        25 MHz       one pulse       or held low while clk_ring pulses
clk_ring        25 MHz       one pulse       or held low while clk_core pulses
scan_in[3:0]    pattern      any             sampled at the rising edge
scan_out[3:0]   response     ignored         valid before the next rising edge
==============  ===========  ==============  ===============================================

With ``test_mode`` high the reset pins reach the flops' reset inputs directly, without the
two-stage release of functional mode. Both must be high during shift, because a low reset pin
clears every flop of its domain at once and the chain contents with it. In a capture cycle the
ATPG may use them as ordinary inputs. The shift constraints time them from the tester edge like
``scan_in``.

During shift ``scan_en`` is high. It is the test enable of every clock gate
(``sg13g2_slgcp_1``), so all flops behind a gate see the clock, and every SRAM enable is gated
with it, so the shift neither reads nor writes a memory. Besides the spare gates the engine has
616 gates, 614 of them made by synthesis from load enables, whose test enable the scan swap joins
to ``scan_en``. Both clocks shift at 25 MHz (40 ns) from the same tester edge, and the block's
shift mode is timed and signed off at that rate.

In a capture cycle ``scan_en`` is low, the clock gates follow their functional enables, and the
SRAMs may be read or written. Each gate's latch is open while its clock is low, so before the
capture edge it takes the enable that the loaded state sets, and the capture tests the gating
logic with the rest of the logic. A flop whose gate stays closed keeps its loaded bit. A
single-port SRAM's read register loads only when the loaded state holds its read strobe. Exactly
one of the two clocks pulses, and the other stays low. The
block times both clocks together in shift mode with 50 ps of hold uncertainty, but the chip's
clock paths to ``clk_core`` on the west edge and ``clk_ring`` on the east edge are not matched,
and that skew is not in the block's timing model. A capture with both clocks could therefore
catch a functional crossing wrongly. Paths between the domains are still tested, because their
launching flops hold the loaded state while the other clock captures.

The 288 read registers beside the SRAMs take the macros' ``DOUT`` pins with no logic in front. An
ATPG without memory models must treat them as unknown in capture. The SRAMs' BIST inputs are tied
off inside the block, so memory test is not available through it.

What the scan test proves
-------------------------

``make scan-test`` (``scripts/scan_test.py``) simulates the final netlist in the four-state
simulator with the kit's cell models and SRAM models and with timing switched off. It runs in
three parts.

1. Flush. A pseudo-random stream goes through every chain for twice the longest chain plus 32
   cycles. Every flop must hold the bit of its position in the chain order, and every chain's
   delay from ``scan_in`` to ``scan_out`` must equal its length in that order. The chains must be
   balanced within 5%. The switching activity of this shift feeds the shift-mode IR drop check.
2. Capture on clk_core. A pseudo-random state is shifted into all four chains and read back from
   the flops. Then ``scan_en`` falls, ``clk_core`` pulses once with ``clk_ring`` held low, and the
   chains are unloaded through ``scan_out``.
3. Capture on clk_ring, in the same way with a second state, while the first one is unloaded.

Each unloaded bit is compared with a reference, flop by flop. The reference is a second
simulation of the same netlist in which every scan flop is a plain flop without its scan
multiplexer. Its state is set directly to the loaded state, one pulse is given on the same clock
with ``scan_en`` low, and every flop is read directly. Both simulations hold ``test_mode`` and
both reset pins high and every other functional input at alternating ones and zeros (bit 0 set),
and both start every SRAM from the same contents and the same read data, so the read registers
capture known values. The check fails on any mismatch, on any unknown value, on a flop of the
held clock that changed, and on a capture that changed no flop.

Results on the routed netlists of run release-10, 7,193 flops on the base (route-138) and 7,221
on the wide derivative (route-142), the spare flops included:

==========  ===========  ==============  ====================  ==========  ===================  =======
layout      capture      flops compared  changed by capture    mismatches  held flops changed   unknown
==========  ===========  ==============  ====================  ==========  ===================  =======
base        clk_core     7,193           1,307                 0           0                    0
base        clk_ring     7,193           54                    0           0                    0
wide        clk_core     7,221           1,316                 0           0                    0
wide        clk_ring     7,221           27                    0           0                    0
==========  ===========  ==============  ====================  ==========  ===================  =======

The flush confirmed the lengths of the chain table above on both layouts (0.06% spread on
both). Release 1.3's chains and results are in
``runs/signoff-11.rst``. On route-14 the whole check took 34 s at 4 threads.

This shows that the chains load and unload every flop in the stated order, that each flop's
scan multiplexer selects its functional input when ``scan_en`` is low, that a capture on one
clock leaves every flop of the other clock unchanged, and that the clock gates and lockup latches
do what the protocol above assumes. In a copy of the same netlist in which five flops took
``test_mode`` as their scan enable, the flush still passed and the clk_core capture reported four
mismatches (the fifth flop's two inputs happened to agree). The small netlists in ``tests/cases/scan_capture``,
which ``make own-check-cases`` runs, are rejected in the same way.

The test does not check timing, which the shift mode of sign-off covers at 40 ns. It does not
check that the netlist implements the RTL, which equivalence covers. A clock gate whose test
enable is wired to ``test_mode`` instead of ``scan_en`` would escape it, because the reference
also holds ``test_mode`` high.

Fault coverage
--------------

No stuck-at fault coverage figure is given, because none has been measured. The project runs no
ATPG and no fault simulation. The two states of the scan test check the protocol and the chains,
and they are not a test set. The coverage is the chip top's, from its ATPG on the scan definition
above.
