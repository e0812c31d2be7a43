Views-1: hand-off parasitics from sign-off's extraction
=======================================================

The views' SPEF used to come from the router's own extraction of the final database. Timing
route-14 flat with those files and with sign-off's SPEF of the same layout gave different port
times, up to 0.1 ns at the slow corner. The timing models are written from the views' SPEF, so
they inherited that offset, although the model check passed because both of its sides read the
same files.

The two extractions differ in their capacitance. On the typical file of route-14 the router's
extraction sums to 484.6 pF over 54,212 nets, sign-off's to 468.2 pF (3.5% less). Sign-off's
extractor grounds every coupling capacitance under 0.1 fF and writes 721,892 of its 1,078,664
coupling entries as 0, where the router's file has 1,689,930 entries and none at 0.

We now extract the views' SPEF with OpenROAD from the final DEF, with the same LEFs, the
technology LEF's via resistances (Cont 22, Via1 to Via4 20, TopVia1 4.0, TopVia2 2.2 ohm, as the
sign-off run lists them), extraction model 0 of the kit's OpenRCX rules, and the same 1.12 and
0.88 capacitance units for slow and fast. The writer's ``*DATE`` line is cleared. On route-14
the three files equal sign-off's ``parasitics/*.spef`` of signoff-1 byte for byte, apart from
that line::

    3c3
    < *DATE ""
    ---
    > *DATE "10:38:03 Monday December 21, 2026"

The abstract and constraints session reads the new files before it writes the constraints,
because each port delay is written with the register at the mean clock arrival as its reference
pin. The written SDC therefore names other reference pins than before (``u_fe.product_low[0]``
for clk_core), and the committed views must be rebuilt from the final layout.

The table gives the worst difference of each port check in func mode, the block timed flat with
the views' SPEF minus the same with sign-off's SPEF, over all ports. Shift mode gave the same
figures for clock to output, setup and hold before the change, and up to +78.5 ps on reset
removal.

========================  ===============  ==============  ===============  ==============
check                     before, slow ps  after, slow ps  before, fast ps  after, fast ps
========================  ===============  ==============  ===============  ==============
clock to output max       +101.8           0.0             +29.1            0.0
clock to output min       +86.9            0.0             +25.5            0.0
setup                     -91.4            0.0             -32.5            0.0
hold                      +90.3            0.0             +27.5            0.0
recovery                  -69.2            0.0             -19.9            0.0
========================  ===============  ==============  ===============  ==============

After the change the block's port tables of all four runs (func and shift, slow and fast) are
byte-equal with either SPEF. The model check still passes with 2844 port checks in 4 runs. The
worst optimism of a model is 0.3 ps (0.2 before) and its worst pessimism 10.4 ps on
``shm_out_*`` clock to output max at slow (9.5 before). Two builds of the views from one layout
give the same manifest.

Not checked here: the views were built from the route-14 layout only, and sign-off was not run
on them.
