ECO 1 bench notes: the search count check and the search_count run
--- a/tests/bench/README.rst
+++ b/tests/bench/README.rst
@@ -17,7 +17,8 @@
   read of a configuration register, the ID and the unused addresses;
 * a report monitor, which compares every word taken (``dsp_report_valid`` and
   ``dsp_report_ready`` high at a rising edge) in order with ``reports.hex``, and checks that a
-  word that is not taken stays on the port unchanged;
+  word that is not taken stays on the port unchanged. Bits 27:24 of search word 0 are left out of
+  that comparison and checked against the bench's own search count instead;
 * the engine's sample numbering, kept from the samples, the wakes and the search reports: abs,
   the frame position, the renumbering when writes resume after a search, and the wake jumps (a
   wake during a search is held, and a second one adds its count, until writes resume);
@@ -64,12 +65,48 @@
                                 ``rf_freq_word``; and an early wake while a tracking window
                                 loads, so that the search after it reads samples that waited in
                                 the ring's holding buffer. It ends in that search, with STATE 1
+search_count        reset_base  the first search of the case, 37 times over, with the search count
+                                of each one expected by the run as well as by the monitor. 17
+                                searches without a wake (16 tracking restarts, one of them by a
+                                ring reset and new programming) count 1 to 15 and stay at 15. A
+                                core reset starts again at 1, and so do a wake while tracking is
+                                off, one while the search collects and one while it runs. Six
+                                wakes sweep the cycles before word 0 shows on the port, each
+                                followed by a plain search
 ==================  ==========  ===================================================================
 
 The workload run prints ``FIGURE transform_cycles`` (XFORM_MAX read over the ring at the end),
 ``FIGURE wake_search_cycles`` (word 2 of the first search report after a wake) and
 ``FIGURE wake_offsets`` (bits 15:8 of word 0 of that report).
 
+Search count
+------------
+
+Bits 27:24 of search word 0 count the window searches since the last wake the core accepted,
+this one included, saturating at 15. A search counts in the cycle in which its word 0 enters the
+report queue, and a wake clears the count at the next rising edge. When the clear and the entry
+fall in one cycle, the report still includes its own search. A core reset clears the count, and
+tracking starts, tracking stops and ring resets leave it alone.
+
+The bench keeps the set of counts that are still possible. It adds one (up to 15) for every
+search word 0 it takes, clears the set to 0 for a core reset and for every wake taken at an edge
+where the core accepts transfers, and compares the field once word 3 of the report is in.
+
+The queue hides the cycle in which word 0 entered it. The bench bounds it from both sides. The
+result comes at least word 2's cycles after the sample at spos 30 of slot *n* + 1 is taken (less
+two cycles, since word 2 may count its first or last cycle), and word 0 was in the queue by the
+edge before it first shows on ``dsp_report_data``. A word 2 that would put the result after
+that edge fails the run. A wake whose clear falls inside the window
+leaves two values possible, the count including this search and 1, and the bench takes either
+one. The report's value then tells the bench which count follows, so the next search is exact
+again. Every other search count is exact. In the present design word 0 shows five cycles after
+the result that word 2 gives, so the window holds wakes of six consecutive cycles, and only the
+sweep in ``search_count`` lands in it.
+
+A wake of the bench's own while samples flow holds the next sample back by 120 cycles, as a
+wake from ``wakes.hex`` does. Each run prints how many search counts it checked exactly and how
+many against two values.
+
 Timing at the ports
 -------------------
 
@@ -111,10 +148,15 @@
 A sample or wake taken at E2 after a core reset leaves no trace at the ports, because the core's
 configuration is reset too and the tracking start that follows the reload restarts the
 numbering. The bench drives them at E1 and E2 but can only check the reset values and the later
-stream. Search report words 2 and 3 are not compared, apart from the upper half of word 3,
-which must be zero. The status registers are read but only compared where the stream fixes their
-value (STATE, FILLED, SEARCH_OFFSET, SEARCHES, OVERRUNS as the case gives it, 0 without stalls,
-and XFORM_MAX no shorter than any search's longest transform).
+stream. For the same reason a wake at E2 cannot be told from no wake by the search count.
+Search report words 2 and 3 are not compared, apart from the upper half of word 3, which must be
+zero. The status registers are read but only compared where the stream fixes their value (STATE,
+FILLED, SEARCH_OFFSET, SEARCHES, OVERRUNS as the case gives it, 0 without stalls, and XFORM_MAX
+no shorter than any search's longest transform).
+
+Because the cycle in which word 0 enters the queue is not seen at the ports, a count that is
+cleared one cycle after the edge the rule gives shows only as the other of the two accepted
+values, and is not caught.
 
 Running
 -------
@@ -124,5 +166,6 @@
 runs given on its command line, or all of them. Build outputs go to ``build/bench``. The commands
 for the project's simulator are in ``tools/``.
 
-All nine runs take about 34 s together in Verilator on the build machine, and the build about
-75 s.
+All ten runs take about 23 s together in Verilator on the build machine, of which
+``search_count`` takes 10 s, and the build about 30 s. ``search_count`` is not in the script's
+default list, so name it on the command line.
