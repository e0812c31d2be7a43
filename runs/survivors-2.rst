Run survivors-2: better tests for the last four mutants
=======================================================

The mutants check of run signoff-1 passed its bars with four survivors::

    survivor 8 (all): rtl/smp_ring.sv:65: bit 1 of a constant inverted in 'hold_data[k + 1]'
    survivor 24 (all): rtl/meas_mul16.sv:30: u_meas.u_cmul.u_qi.product[2] stuck at 0
    survivor 100 (control): rtl/sched_control.sv:270: u_sched.u_control.subframes_skipped[7]
        inverted in 'subframes_skipped - 8'd1'
    survivor 105 (control): rtl/meas_unit.sv:792: 'state == ST_METRIC_INJECT' stuck at 1 ...
        in the logic of u_meas.mul_y_q

Run survivors-1 had judged all four out of reach. Going through the RTL again, we found that three
of them can be reached from the ports and shown there. One new bench run, ``stall_wake``, on a new
case from the model, now catches all three. The RTL is unchanged (commit 71d028c).

Holding buffer
--------------

The mutant makes the shift for entry 0 read entry 3, which does not exist, so when two samples
wait, the second is written to the ring as an undefined word. During tracking the waiting samples
lie in cyclic prefixes, as survivors-1 said. A wake during tracking is different, because the
engine acts on it at once while the window that started at spos 822 keeps loading. If the wake's
count lands the next sample on spos 663, the search arms on that sample, and the first samples it
collects are the ones that wait in the buffer. In ``stall_wake`` the wake comes 4 cycles after the
sample at spos 822 of slot 12, and the next sample comes 64 cycles after the strobe, which is the
shortest gap the interface allows. The samples at spos 663 and 664 of slot 16 wait in the buffer,
and the true sleep is 32 samples longer than the count, so the search finds -32 and its best
windows start with those two samples. The generator checks that zeroing either sample changes the
search report. The mutant fails on the best metric::

    ERROR 6983325.0 ns: report word 77 is 0075b070, expected 0070ec4d

Our first try used -31 in slot 15 and did not catch the planted mutant. The four NRS codes of that
slot sum to zero, so the first sample of a window does not change the metric, and the buffer's
second sample was the first sample of the best window. That is why the generator now has the
check.

Q x I product
-------------

The Q x I product goes into the imaginary part of every product ``x * conj(y)``. The Doppler words
keep bits 31:16 of sums of terms that are already shifted right by 8, so they hide bit 2. However,
e_f and e_t are bits 31:16 of full-precision sums, and losing bit 2 of the products borrows from
bit 16 whenever the sum's bits 15:0 are below four times the number of products with bit 2 set.
With KF and KT at 0 the loop outputs show e_f and e_t whole. A first search of 12,000 seeds with
the model, with KF at 6 so that only e_t counted, found none. With KF at 0 as well, two of another
12,000 seeds put the loop update's frequency sum into that range, and seed 22290 also met the
search margins. Its frequency sum (3,342,353) has bits 15:0 of 17 with five such products, which
the generator checks. The mutant gives e_f 50 instead of 51::

    ERROR 3260994.0 ns: loop update 0 is word 0008bb adjust 0036, expected 0008bc 0036

Skipped-subframe count
----------------------

Inverting bit 7 of the operand means that any decrement of a count below 128 gives the count plus
127. A single queued subframe end is therefore enough, and 128 in a row are not needed. A queued
end needs the measurement unit held across two subframe ends, and only a long report stall does
that. The model had assumed that no slot is ever lost, and it now takes stalls. A report of more
than 17 words (the queue and the output register) that starts inside a stall holds the
measurement unit until the stall ends. The slots due in the meantime are skipped and counted in
OVERRUNS, and their subframe ends are incomplete. In ``stall_wake`` the DSP holds ``dsp_report_ready`` low from
sample 5105 to 9905. The report after slots 4 and 5 waits, slots 6 to 9 are skipped (OVERRUNS 4),
and the end after slot 9 is queued behind the one after slot 7. With the mutant the queue drains
as 130 incomplete subframe ends instead of two. That clears every history, so the report after
slots 10 and 11 loses its lag-3 sums::

    ERROR 6015218.0 ns: report word 57 is 00000000, expected 00000003

Operand register (stays listed)
-------------------------------

The mutant loads ``mul_y_q`` from ``search_q[17:2]`` in every cycle in which neither ``e_valid``
nor ``ST_CT_INJECT`` holds. In all of those cycles both designs set ``m1_valid`` to 0. Every branch
that sets ``m1_valid`` to 1 also loads ``mul_y_q`` in the same cycle, so whenever ``m1_valid`` is
high the two designs hold the same operand. Only the complex multiplier reads ``mul_y_q``, and its
three free-running stages carry ``m1_valid`` along as ``m2_valid``, ``m3_valid`` and
``acc_valid``. Every register that takes ``mul_re`` or ``mul_im`` (the RSSI sum, the group sums,
cf, ct and the metric) loads it only with ``acc_valid``. The difference therefore never leaves
``mul_y_q`` and the multiplier's own pipeline, and no port can see it (``scan_out`` is tied low
in the RTL). With the mutant planted, all nine runs pass.

Results
-------

For this run the bench drives ``dsp_report_ready`` from the case's ``stalls.hex``, strobes the wake
4 cycles after a sample with 64 cycles to the next, and compares OVERRUNS with the case. When the
stream ends in a search it expects STATE 1. Each mutant was planted by hand in a copy of the RTL.
Survivors 8, 24 and 100 fail ``stall_wake`` on the lines above, and the real RTL passes every run.
The check ``signoff run signoff/mte.toml --only bench,mutants`` gave::

    all      pass  100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    control  pass  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

==========================  ========  ========
mutants caught              before    after
==========================  ========  ========
all (30 drawn)              28        30
control (20 drawn)          18        19
==========================  ========  ========

All nine runs pass in Verilator, with 33.6 s of simulation together (sign-off's
``rtl_simulation_s``, 32.0 s before), of which ``stall_wake`` takes 5.2 s. The machine was loaded
during that check, and each run's wall-clock time was 30 to 75% above its processor time. All
nine runs also pass in the project's simulator, and the model's 38 self-tests pass.

Unchecked
---------

Two samples wait in the buffer in this run, so a fault that shows only with three would not be
caught. The 17-word threshold of the stall rule is in the model, but the RTL sees only a 24-word
report behind a stall.
