Run survivors-3: the mutant that survives the RTL of release 1.1
================================================================

Sign-off draws its mutants from the RTL as it reads it, so the draw changed with the valid enables
of commit 8dae066. The mutants check of that RTL (the check alone, and again in signoff-4) caught
all 30 mutants over all modules and 19 of the 20 in control logic::

    survivor 107 (control): rtl/loop_search.sv:150: u_sched.u_search.cycle_count[12] stuck at 1
        in 'end else if (stop) begin', in the logic of u_sched.u_search.cycle_count

The search's cycle count holds its value in the ``stop`` branch, and the mutant sets its bit 12
there instead. A stop sends the search to IDLE, where the count does not move. IDLE leaves only on
``arm``, which clears the count in the same cycle. The count is read only into ``search_cycles``
at RESULT, which a search reaches only after that clear and a full run from WAIT. So no sequence
at the unit's ports, or at the block's, shows the changed bit, and no test can catch it. It is
listed, as survivor 105 of the earlier draw was (``survivors-2.rst``).

None of the mutants drawn lay on a new enable. A new enable stuck at 1 would survive, since the
pipeline would then load every cycle, as it did before, and only power would change.
