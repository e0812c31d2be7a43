Run mutant-read: the bench on the RTL as the mutation flow reads it
===================================================================

The first mutation run stopped before any mutant: with no mutant on, the workload run did not
pass on the RTL as the mutation flow reads it. The search report gave offset 28 where the model
gives 7, and every measurement word after it differed::

    ERROR 897777.0 ns: report word 0 is 201c4000, expected 20074000
    ERROR 897785.0 ns: report word 1 is 00526854, expected 0091dc69

We swapped one unit at a time for its netlist as read by the mutation flow and ran the workload in
the two-state simulator. Only the NRS unit failed, and a side-by-side bench of the unit and its
netlist showed every lookup bit as 0. The word builder wrote its four bits with a variable
part-select on the left (``word_next[{slot[1:0], symbol6, 2'b00} +: 4]``). In the netlist that
becomes a mask shifted by a negative amount and a part-select starting below bit 0, which the
four-state simulator handles and the two-state one reads as zero, so no NRS bit was ever stored.

The builder now writes constant slices in a loop, and the same run passed. Two assertion blocks
that read the asynchronous reset inside a clocked block could not be read for mutation at all;
they now check on the clock alone.

==========================  ===============  ===============
mutation run                before           after
==========================  ===============  ===============
bench with no mutant        fails            passes
mutants caught, all         not run          26 of 30
mutants caught, control     not run          18 of 20
==========================  ===============  ===============

Commit 71d028c.
