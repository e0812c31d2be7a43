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
route-7         6a33f03   global rt.  +0.544     0    +0.069    32        n/a  n/a                  closure-1.rst
route-8         6a33f03   global rt.  +0.352     0    +0.066    54        n/a  n/a                  closure-1.rst
route-9         6a33f03   global rt.  +0.452     0    +0.075    11        n/a  n/a                  closure-1.rst
route-10        6a33f03   global rt.  +0.340     0    +0.079    6         n/a  n/a                  closure-1.rst
route-11        6a33f03   global rt.  +0.365     0    +0.052    44        n/a  n/a                  closure-1.rst
route-12        6a33f03   global rt.  +0.427     0    +0.039    1         n/a  n/a                  closure-1.rst
route-13        6a33f03   GDS         +0.752     0    +0.091    0         0    55% placed           closure-1.rst
route-14        6a33f03   GDS         +0.726     0    +0.044    0         0    1,478,888 (55%)      closure-1.rst
route-15        789e8dc+  GDS         +0.767     0    +0.119    1         0    1,477,174 (55%)      closure-2.rst
route-16        789e8dc+  GDS         +0.508 f   0    +0.146 f  1         0    1,514,251 (56%)      closure-2.rst
route-17        789e8dc+  GDS         +0.642 f   0    +0.057 f  1         0    1,483,985 (55%)      closure-2.rst
route-18        789e8dc+  GDS         n/a        n/a  n/a       1         0    1,482,978 (55%)      closure-2.rst
route-19        789e8dc+  GDS         +1.211     0    +0.110    1         0    1,482,180 (55%)      closure-2.rst
route-20        789e8dc+  GDS         +0.804 f   0    +0.096 f  1         0    1,482,590 (55%)      closure-2.rst
route-21        789e8dc+  GDS         +1.209     0    +0.103    1         0    1,481,015 (55%)      closure-2.rst
route-22        789e8dc+  GDS         +1.088     0    +0.094    1         0    1,482,918 (55%)      closure-2.rst
route-23        789e8dc+  GDS         +1.218     0    +0.138    1         0    1,486,242 (55%)      closure-2.rst
route-24        789e8dc+  GDS         +1.217     0    +0.148    1         0    1,488,234 (55%)      closure-2.rst
route-25        789e8dc+  GDS         +1.207     0    +0.165    1         0    1,496,925 (56%)      closure-2.rst
route-26        c2b3e45   GDS         +1.207     0    +0.165    1         0    1,496,925 (56%)      signoff-3.rst
route-27        bffcd07+  GDS         n/a        n/a  n/a       n/a       0    n/a                  closure-3.rst
route-28        084b3d6+  GDS         +1.164     0    +0.114    n/a       0    n/a                  closure-3.rst
route-29        084b3d6+  GDS         +1.011     0    +0.162    n/a       0    n/a                  closure-3.rst
route-30        1824a36   GDS         +1.008     0    +0.131    n/a       0    n/a                  closure-3.rst
route-31        cbe02c4+  GDS         +1.046     0    +0.153    n/a       0    n/a                  closure-3.rst
route-32        8dae066   GDS         +0.771     0    +0.161    n/a       0    n/a                  closure-3.rst
route-33        8dae066+  GDS         +0.959     0    +0.150    n/a       0    n/a                  closure-3.rst
route-34        8dae066+  GDS         +0.903     0    +0.132    n/a       0    n/a                  closure-3.rst
route-35        2661822   GDS         +0.959     0    +0.159    n/a       0    1,501,955 (56%)      closure-3.rst
route-36        2661822+  GDS         +0.928     0    +0.176    n/a       0    n/a                  closure-3.rst
route-37        2353212   GDS         +1.071     0    +0.196    n/a       0    n/a                  closure-3.rst
route-38        87f1808   GDS         +0.901     0    +0.192    n/a       0    1,501,565 (56%)      closure-3.rst
route-38        d7f3693   GDS         +0.901     0    +0.192    n/a       0    1,501,565 (56%)      signoff-4.rst
route-39        11d1051   GDS         +0.901     0    +0.192    n/a       0    1,501,596 (56%)      signoff-5.rst
==============  ========  ==========  =========  ===  ========  ========  ===  ===================  ================

Place-1's hold is with ideal clocks, before the tree. Route-7 to route-12 stopped at global route
and give the flow's estimate there; route-13 and route-14 give sign-off's timing. Route-7 to
route-14 were made from the RTL of commit 71d028c with the settings that commit 6a33f03 holds
for route-14; the earlier runs of that series had intermediate settings, described in their
record. Route-14's overflow was 1 track in the first pass and 0 after the repair's reroute, from
which detailed routing started. Route-14 is the layout that the sign-off run signoff-1 judged. Route-1b, route-2 and route-4 figures are the
flow's own report; route-3 and route-6 are sign-off's timing on the routed layout. The route runs were made
with the settings of commit 0f6d2df on the placement of place-1. Utilization counts cells and
macros over the core.

Route-15 to route-25 were made from the RTL of commit 71d028c with the settings of commit 789e8dc
and the changes that ``closure-2.rst`` describes for each, rebuilt from synthesis in a clean
checkout. Their setup and hold are sign-off's (``signoff run --only slack``), except those marked
f, which are the flow's report of the routed layout with capacitance scaled as sign-off scales it.
Their overflow is the one gcell edge that ended one track over its adjusted capacity, with free
tracks left. Area is the flow's design area with the macros.

Route-26 is route-25 with the routing ECO of ``signoff-2.rst``, rebuilt from a clean checkout
by the run of record. Sign-off runs of a whole layout: ``signoff-1.rst`` (route-14, passed, on a
layout that ``make final`` had left in ``build/``), ``signoff-2.rst`` (route-25 from a clean
checkout, failed on one routing marker), ``signoff-3.rst`` (route-26 from a clean checkout,
passed, the run of record) and ``release-1.rst`` (route-26 again, passed with the release bars).

Route-27 to route-38 gate the clocks of release 1.1 (``closure-3.rst``, ``power-1.rst``). Their
setup and hold are sign-off's (``signoff run --only``), except route-27, which stopped in the
routing ECO of release 1.0. A commit with + is that commit with the one setting that
``closure-3.rst`` names for the run. Their overflow was not recorded, and their DRC count is the
detailed router's. Route-30 also had a whole sign-off, in which every check but the views and the
record passed. Route-38 was rebuilt from a clean checkout of d7f3693 by the run of record
``signoff-4.rst`` (passed), whose text views equal those committed from route-38, and again by
``release-2.rst`` (passed with the release bars), whose final DEF is signoff-4's byte for byte.
Route-39, route-38 with the routed repair's data slew limit of ``closure-3.rst``, is the layout of
release 1.1: the run of record ``signoff-5.rst`` rebuilt it from a clean checkout of 11d1051, and
``release-3.rst`` signed it off with the release bars.

Other runs that decided something: ``mutant-read.rst`` (the bench on the RTL as the mutation flow
reads it), ``survivors-1.rst``, ``survivors-2.rst`` and ``survivors-3.rst`` (surviving mutants and better
tests for them), ``power-1.rst`` (power before and after the clock gates) and
``views-1.rst`` (the hand-off parasitics taken from sign-off's extraction).
