Runs
====

Every layout run that reached a stage worth recording, newest last. Setup is the worst slack of
func at the slow corner, hold the worst of both modes at the fast corner; TNS is the setup total.
Overflow is the global router's, DRC the detailed router's marker count. A record of each run
that decided something sits beside this table.

==============  ========  ==========  =========  ===  ========  ========  ===  ===================  ================
run             commit    stage       setup, ns  TNS  hold, ns  overflow  DRC  cell area, um2       record
==============  ========  ==========  =========  ===  ========  ========  ===  ===================  ================
place-1         8770d06   placement   +0.449     0    -0.49     n/a       n/a  754,218 (51.9%)      place-1.rst
route-1b        0f6d2df   GDS         +0.185     0    +0.060    240       0    55% placed           route-1.rst
route-2         0f6d2df   GDS         +0.375     0    +0.011    593       0    55% placed
route-3         0f6d2df   GDS         +0.900     0    +0.018    18        0    825,960
route-4         0f6d2df   GDS         +0.613     0    +0.110    18        0    n/a                  route-4.rst
route-6         0f6d2df   GDS         +0.936     0    +0.105    53        0    828,328 (54.7%)      route-6.rst
==============  ========  ==========  =========  ===  ========  ========  ===  ===================  ================

Place-1's hold is with ideal clocks, before the tree. Route-1b, route-2 and route-4 figures are the
flow's own report; route-3 and route-6 are sign-off's timing on the routed layout. The route runs were made
with the settings of commit 0f6d2df on the placement of place-1. Utilization counts cells and
macros over the core.

Other runs that decided something: ``mutant-read.rst`` (the bench on the RTL as the mutation flow
reads it) and ``survivors-1.rst`` (better tests for surviving mutants).
