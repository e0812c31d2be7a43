Run survivors-1: better tests for surviving mutants
===================================================

The first full mutation run passed its bars with six survivors. Two could be reached from the
ports and got a new bench run, ``wake_hold``:

* ``loop_wake.sv``, the condition that adds a second held wake's count to the first, stuck at 1.
  No run had a wake while a search was running. The model refused such a wake, so it was first
  extended to hold it and add the counts, as the specification now states.
* ``sched_timebase.sv``, the constant ``LAST_SLOT`` in the slot before a resume. A positive best
  offset moves the resume sample into the previous slot, which is slot 19 only when writes resume
  at slot 0. The new case searches in slot 18 with offset +11.

Each mutant, planted by hand, fails ``wake_hold`` on the report word that the model predicts
(words 8 and 13) and passes the workload run, which is why they survived.

==========================  ========  ========
mutants caught              before    after
==========================  ========  ========
all (30 drawn)              26        28
control (20 drawn)          18        18
==========================  ========  ========

Four survivors remain, and we judge them unreachable or unobservable from the ports:

* ``smp_ring.sv``, the holding buffer's shift index. Samples wait in the buffer only during a
  window load, and those samples (spos 823 to 825 and 0 to 2) lie in cyclic prefixes that no
  window reads. The front end's unit test reads back every buffered sample.
* ``meas_mul16.sv``, bit 2 of the Q x I product stuck at 0. Only full-precision sums use that
  product, and the report words and discriminators keep their upper bits.
* ``sched_control.sv``, bit 7 of the skipped-subframe count. It needs 128 skipped subframes in a
  row.
* ``meas_unit.sv``, the metric injection condition stuck at 1 in the logic of an operand
  register. The register then loads while idle, and the next valid injection overwrites it
  before it is used.

All eight bench runs pass in 30 s together. Commit 58d7cd9.
