Area baseline of route-39
=========================

Route-39, the layout of release 1.1, holds 54,600 standard cells with 857,112 um2 of cell area,
without taps, fill and the eight macros. This record splits that area by the kind of cell and asks
what each cell added after synthesis serves, as the baseline for area work on later layouts. Every
figure below is from route-39.

What was run
------------

The area report reads the routed and synthesized netlists, the cell tables of the stage databases,
the hold tables, the flow's stage logs and sign-off's setup report. A layout session
(``flow/report_buffer_need.tcl``) times every repeater at slow in func mode on sign-off's SPEF and
measures each tie cell's loads. With ``B`` the build tree of route-39 and ``R`` a folder for the
reports, this took 49 minutes at 4 threads, nearly all of it in the two hold sessions::

    make cell-growth area-report AREA_RUN=route-39 CLOSURE_FINAL=$B/final CLOSURE_SYNTH=$B/synth \
        CLOSURE_SIGNOFF=$B/signoff/mte CLOSURE_RESULTS=$B/flow/results/ihp-sg13g2/mte/base \
        CLOSURE_REPORTS=$R

The cell growth report and both hold tables came out equal, byte for byte, to those of the release
build.

Cells by class
--------------

.. code-block:: text

   class                           cells        um2    area  synthesized    change  change um2
   logic from synthesis           36,717    691,502   80.7%       38,435    -1,718     +79,228
   clock tree buffers              1,076     14,346    1.7%            0    +1,076     +14,346
   clock gates                       561     17,304    2.0%          561        +0          +0
   hold cells                      6,619     62,967    7.3%            0    +6,619     +62,967
   setup and electrical buffers    7,294     54,040    6.3%            0    +7,294     +54,040
   port buffers                      339      2,469    0.3%            0      +339      +2,469
   ties                            1,974     14,327    1.7%            2    +1,972     +14,312
   antenna diodes                     18         98    0.0%            0       +18         +98
   scan lockup latches                 2         58    0.0%            0        +2         +58
   total                          54,600    857,112  100.0%       38,998   +15,602    +227,519

The cell growth report of release 1.1 gave 16,161 added cells because it read 38,439 synthesized
cells: its name pattern skipped the 559 clock gates named ``clockgate$_N``, which synthesis made, and
counted them as added in floorplan. The pattern now takes names with ``$``, and the report gives the
growth from synthesis as 15,602 cells and 227,519 um2, as here. The synthesized logic
lost 1,718 cells (the logs report 687 buffers removed by the floorplan repair and 799 before global
placement) but gained 79,228 um2, mostly from the scan flops.

Hold cells
----------

Bare slack is an endpoint's worst hold slack at fast in either mode less its hold cells' delay.

.. code-block:: text

   class                            endpoints   cells      um2  bare mean  bare worst  below 0  below 0.2
   SRAM inputs                            473   1,020   13,668     -0.095      -0.317      392        455
   scan hops, one clock leaf            1,714   1,568   11,634     +0.185      +0.165        0      1,705
   scan hops, one gate, two leaves        635     622    5,153     +0.172      +0.095        0        630
   scan hops, two gates                 2,208   2,446   23,197     +0.159      +0.066        0      2,197
   functional, flop D                     986     723    6,118     +0.168      +0.080        0        958
   functional, ports                      289     238    3,175     +0.040      -0.018        7        149
   functional, other pins               6,911       2       22     +0.952      +0.094        0         25

Only the SRAM inputs and seven port endpoints fail hold without their cells. The scan hops and the
flop D inputs all meet hold at 0 without theirs, so their 5,359 cells (46,102 um2) serve only the
repair margin of 0.2 ns (0.21 ns after routing). The flow settings set that margin for scan hops
between clock gates, whose hold slack fell from global route to the routed layout. Here the worst
hop across two gates keeps +0.066 ns bare, and a hop within one clock leaf, which has no skew, keeps
+0.165 ns, so 1,705 of the 1,714 hops on one leaf took a cell for the margin alone.

Setup and electrical buffers
----------------------------

Timing-driven global placement made 6,172 of the 7,294 buffers (45,886 um2, 2,745 of them inverters)
in two repairs, at overflow 0.2911 and 0.1737, which its log prices at 33,579 and 10,883 um2. The
later repairs added 393 (placement), 378 (global route) and 2 (detailed route).

.. code-block:: text

   serves                                                    cells      um2
   needed for fanout (over 8 loads without it)               3,072   20,876
   needed for slew or capacitance (over 0.8 ns without it)     241    2,633
   timing only, slack under 0.5 ns (likely needed)               0        0
   timing only, slack 0.5 ns or more (likely not needed)     3,651   28,154
   no setup path through it in func mode                       330    2,377

The session's worst slack through a repeater, 0.9001 ns, matches sign-off's 0.9012 ns. No buffer has
less than 0.900 ns through it, so 3,651 buffers (28,154 um2, 2,947 of them from timing-driven
placement) look unneeded by routed timing. This is an estimate from slack, not a removal trial. The
slew estimate is fitted on the layout's own repeaters, and puts the reach of an X1 driver at about
900 um. The 625 buffers that the repairs named for fanout would leave 4 to 8 loads on their driver,
within the limit of 8 that sign-off checks.

Tie cells
---------

Of the 1,974 ties (14,327 um2), 1,560 (11,322 um2) each hold one SRAM pin, mostly BIST inputs and
bit masks, and 397 hold the 2,347 reset and set pins of flops whose reset is tied off. 243 ties
carry the limit of 8 loads, the longest tie wire is 153.5 um, and 4 ties drive nothing.

Reading
-------

The numbers point at three causes. The flat hold margin accounts for 5,359 hold cells on paths that
meet hold without them. The timing-driven placement's repair accounts for most buffer area, and
3,077 of its 6,172 buffers serve no limit on the routed layout. One tie cell per SRAM pin accounts
for 11,322 um2. Nothing here was removed or timed again. Bare slack leaves out the change of load
and slew that removing a cell brings, the buffers were timed only at slow in func mode, and an
inverter from a pair can only go with its partner.