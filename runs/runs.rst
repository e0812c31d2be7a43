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
route-40        1d561f3+  GDS         +0.596 f   0    +0.123 f  n/a       0    1,460,373 (54%)      closure-4.rst
route-41        1d561f3+  GDS         +0.800 f   0    +0.119 f  n/a       0    1,455,800 (54%)      closure-4.rst
route-42        1d561f3+  GDS         +0.956 f   0    +0.118 f  n/a       0    1,456,898 (54%)      closure-4.rst
route-44        1d561f3+  GDS         +1.357     0    +0.139    n/a       0    1,444,319 (54%)      closure-4.rst
route-45        1d561f3+  GDS         +0.684 f   0    +0.116 f  n/a       0    1,444,139 (54%)      closure-4.rst
route-46        1d561f3+  GDS         +0.692 f   0    +0.115 f  n/a       0    1,445,398 (54%)      closure-4.rst
route-47        1d561f3+  GDS         +0.707 f   0    +0.102 f  n/a       0    1,445,654 (54%)      closure-4.rst
route-48        1d561f3+  GDS         +0.682 f   0    +0.123 f  n/a       0    1,442,250 (54%)      closure-4.rst
route-49        1d561f3+  GDS         +0.833 f   0    +0.135 f  n/a       0    1,447,664 (54%)      closure-4.rst
route-50        1d561f3+  GDS         +0.852 f   0    +0.127 f  n/a       0    1,445,531 (54%)      closure-4.rst
route-51        1d561f3+  GDS         +0.973 f   0    +0.116 f  n/a       0    1,445,436 (54%)      closure-4.rst
route-52        1d561f3+  GDS         +0.786 f   0    +0.109 f  n/a       0    1,447,033 (54%)      closure-4.rst
route-53        1d561f3+  GDS         +1.357     0    +0.155    n/a       0    1,445,558 (54%)      closure-4.rst
route-54        1d561f3+  GDS         +0.336 f   0    +0.082 f  n/a       0    1,441,904 (54%)      closure-4.rst
route-55        1d561f3+  GDS         +1.357     0    +0.149    n/a       0    1,445,725 (54%)      closure-4.rst
route-56        1d561f3+  GDS         +0.738 f   0    +0.109 f  n/a       0    1,446,643 (54%)      closure-4.rst
route-57        1d561f3+  GDS         +0.972 f   0    +0.085 f  n/a       0    1,445,471 (54%)      closure-4.rst
route-58        1d561f3+  GDS         +0.972 f   0    +0.132 f  n/a       0    1,445,770 (54%)      closure-4.rst
route-59        1d561f3+  GDS         +0.383 f   0    +0.115 f  n/a       0    1,447,381 (54%)      closure-4.rst
route-60        1d561f3+  GDS         +0.206 f   0    +0.106 f  n/a       0    1,446,166 (54%)      closure-4.rst
route-62        1d561f3+  GDS         +0.508 f   0    +0.131 f  n/a       0    1,452,177 (54%)      closure-4.rst
route-63        1d561f3+  GDS         +0.555 f   0    +0.103 f  n/a       0    1,446,062 (54%)      closure-4.rst
route-64        1d561f3+  GDS         +0.695 f   0    +0.113 f  n/a       0    1,448,521 (54%)      closure-4.rst
route-65        1d561f3+  GDS         +0.747 f   0    +0.130 f  n/a       0    1,447,396 (54%)      closure-4.rst
route-66        1d561f3+  GDS         +0.982     0    +0.150    n/a       0    1,445,003 (54%)      closure-4.rst
route-67        1d561f3+  GDS         +0.977     0    +0.150    n/a       0    1,445,496 (54%)      closure-4.rst
route-68        1d561f3+  GDS         +0.955     0    +0.154    n/a       0    1,448,376 (54%)      closure-4.rst
route-69        1d561f3+  GDS         +0.512 f   0    +0.113 f  n/a       0    1,448,878 (54%)      closure-4.rst
route-70        1d561f3+  GDS         +1.219     0    +0.131    n/a       0    1,448,835 (54%)      closure-4.rst
route-71        1d561f3+  GDS         +1.218     0    +0.131    n/a       0    1,448,905 (54%)      closure-4.rst
route-72        1d561f3+  GDS         +1.218     0    +0.130    n/a       0    1,448,336 (54%)      closure-4.rst
route-73        1d561f3+  GDS         +1.142     0    +0.158    n/a       0    1,453,004 (54%)      closure-4.rst
route-74        d176cb7   GDS         +1.110     0    +0.159    n/a       0    1,452,278 (54%)      closure-4.rst
route-75        1d561f3+  GDS         +0.747 f   0    +0.120 f  n/a       0    1,450,047 (54%)      closure-4.rst
route-76        1d561f3+  GDS         +0.653 f   0    +0.124 f  n/a       0    1,452,278 (54%)      closure-4.rst
route-77        a20792a   GDS         +1.118     0    +0.158    n/a       0    1,447,621 (54%)      closure-4.rst
route-78        1d561f3+  GDS         +0.653 f   0    +0.124 f  n/a       0    1,452,233 (54%)      closure-4.rst
route-77        ff85901   GDS         +1.118     0    +0.158    n/a       0    1,447,621 (54%)      signoff-7.rst
route-79        088f6a2+  GDS         +0.796 f   0    +0.103 f  n/a       0    1,452,124 (54%)      closure-5.rst
route-80        088f6a2+  GDS         +0.693 f   0    +0.081 f  n/a       0    1,448,651 (54%)      closure-5.rst
route-81        088f6a2+  GDS         +0.775 f   0    +0.119 f  n/a       0    1,449,597 (54%)      closure-5.rst
route-82        088f6a2+  GDS         +1.054     0    +0.149    n/a       0    1,437,582 (53%)      closure-5.rst
route-83        088f6a2+  GDS         +1.057     0    +0.112    n/a       0    1,434,691 (53%)      closure-5.rst
route-84        088f6a2+  GDS         +0.579 f   0    +0.065 f  n/a       1    1,440,035 (53%)      closure-5.rst
route-85        088f6a2+  GDS         +1.065     0    +0.155    n/a       0    1,436,210 (53%)      closure-5.rst
route-86        710bdef   GDS         +1.038     0    +0.160    n/a       0    1,437,994 (53%)      closure-5.rst
route-86        89c287b   GDS         +1.038     0    +0.160    n/a       0    1,437,994 (53%)      signoff-8.rst
route-87        dc20a07+  GDS         +1.100     0    +0.159    n/a       1    1,471,968 (55%)      closure-6.rst
route-88        dc20a07+  GDS         +1.253     0    +0.162    n/a       0    1,457,181 (54%)      closure-6.rst
route-89        dc20a07+  routing     n/a        n/a  n/a       n/a       n/a  n/a                  closure-6.rst
route-90        dc20a07+  GDS         +0.916     0    +0.151    n/a       0    1,487,563 (55%)      closure-6.rst
route-91        dc20a07+  GDS         +0.977     0    +0.159    n/a       0    1,470,568 (55%)      closure-6.rst
route-92        dc20a07+  GDS         +0.940     0    +0.146    n/a       0    n/a                  closure-6.rst
route-93        dc20a07+  routing     n/a        n/a  n/a       n/a       n/a  n/a                  closure-6.rst
route-94        dc20a07+  GDS         +1.009     0    +0.142    n/a       0    n/a                  closure-6.rst
route-95        dc20a07   GDS         +1.208     0    +0.154    n/a       0    n/a                  closure-6.rst
route-96        5e36de1   GDS         +1.209     0    +0.156    n/a       0    1,473,538 (55%)      closure-6.rst
route-96        39d346c   GDS         +1.208     0    +0.156    n/a       0    1,473,538 (55%)      signoff-9.rst
route-96        2cb1c22   GDS         +1.208     0    +0.156    n/a       0    1,473,538 (55%)      signoff-10.rst
route-97        05f7ffc   GDS         +1.209     0    +0.156    n/a       0    1,473,538 (55%)      closure-6.rst
route-97        4c25b06   GDS         +1.208     0    +0.156    n/a       0    1,473,538 (55%)      signoff-11.rst
route-98        721177d   GDS         +0.297     0    +0.152    2         n/a  1,468,802 (63%)      closure-7.rst
route-99        721177d+  GDS         +0.832 s   0    +0.090    1         n/a  1,470,967 (63%)      closure-7.rst
route-100       721177d+  GDS         +0.827 s   0    +0.095    6         n/a  1,479,859 (64%)      closure-7.rst
route-101       c620ba1+  GDS         +1.066     0    +0.125    1         n/a  1,469,416 (63%)      closure-7.rst
route-102       c620ba1+  GDS         +1.132     0    +0.155    1         n/a  1,483,359 (64%)      closure-7.rst
route-103       e9c8385+  GDS         +1.116     0    +0.154    1         n/a  1,489,417 (64%)      closure-7.rst
route-104       6eaebd0   GDS         +1.175     0    +0.155    1         n/a  1,483,492 (64%)      closure-7.rst
route-105       6eaebd0+  GDS         +1.102     0    +0.155    1         n/a  1,485,654 (64%)      closure-7.rst
route-106       6eaebd0+  GDS         +0.869     0    +0.157    1         n/a  1,478,783 (64%)      closure-7.rst
route-107       86f9671   GDS         +0.812     0    +0.153    1         n/a  1,478,090 (64%)      closure-7.rst
route-108       3fdd8f9   GDS         +0.810     0    +0.154    1         n/a  1,478,177 (64%)      closure-7.rst
route-109       917f139   GDS         +0.812     0    +0.153    1         n/a  1,478,090 (64%)      closure-7.rst
route-97        105b9d2   GDS         +1.208     0    +0.156    n/a       0    1,473,538 (55%)      signoff-12.rst
route-109       105b9d2   GDS         +0.812     0    +0.153    n/a       0    1,478,090 (64%)      signoff-12.rst
route-110       2efb942   GDS         +0.863     0    +0.148    n/a       0    1,472,551 (55%)      closure-8.rst
route-111       2efb942   GDS         +0.812     0    +0.153    n/a       0    1,476,009 (63%)      closure-8.rst
route-112       6ddbae7*  GDS         +0.911     0    +0.144    n/a       0    1,525,406 (57%)      closure-8.rst
route-113       6ddbae7*  GDS         +1.109     0    +0.155    n/a       0    1,535,753 (66%)      closure-8.rst
route-114       f7bd179   GDS         +1.005     0    +0.173    n/a       0    1,537,261 (57%)      closure-8.rst
route-115       f7bd179   GDS         +1.074     0    +0.158    n/a       0    1,521,799 (65%)      closure-8.rst
route-114       1ea754b   GDS         +1.005     0    +0.173    n/a       0    1,537,261 (57%)      signoff-13.rst
route-115       1ea754b   GDS         +1.074     0    +0.158    n/a       2    1,521,799 (65%)      signoff-13.rst
route-116       bc8f5b7   GDS         +0.973     0    +0.178    n/a       0    1,538,929 (57%)      closure-9.rst
route-117       89cb018*  GDS         +0.569     0    +0.162    n/a       0    1,517,579 (65%)      closure-9.rst
route-118       bc8f5b7   GDS         +0.901     0    +0.154    n/a       0    1,522,327 (65%)      closure-9.rst
route-116       bc8f5b7   GDS         +0.973     0    +0.178    n/a       0    1,538,929 (57%)      signoff-14.rst
route-118       bc8f5b7   GDS         +0.901     0    +0.154    n/a       0    1,522,327 (65%)      signoff-14.rst
route-119       bf4e8ba   GDS         +0.781     0    +0.179    n/a       0    1,550,327 (58%)      closure-10.rst
route-120       bf4e8ba   GDS         +0.140     0    +0.146    n/a       0    1,526,683 (66%)      closure-10.rst
route-121       7ebe4b3*  GDS         +1.214     0    +0.171    n/a       0    1,543,633 (57%)      closure-10.rst
route-122       7ebe4b3*  route       n/a        n/a  n/a       n/a       n/a  n/a                  closure-10.rst
route-123       7ebe4b3   GDS         +0.745     0    +0.151    n/a       n/a  n/a                  closure-10.rst
route-124       7ebe4b3   GDS         +1.214     0    +0.171    n/a       0    1,543,633 (57%)      closure-10.rst
route-125       d4f6b62   GDS         +1.099     0    +0.156    n/a       0    1,562,670 (67%)      closure-10.rst
route-124       1a5c019   GDS         +1.214     0    +0.171    n/a       0    1,543,633 (57%)      signoff-15.rst
route-125       1a5c019   GDS         +1.099     0    +0.156    n/a       0    1,562,670 (67%)      signoff-15.rst
route-126       c2d26c9+  GDS         +0.942     0    +0.158    n/a       n/a  n/a                  closure-11.rst
route-127       c2d26c9+  GDS         +0.992     0    +0.160    n/a       n/a  n/a                  closure-11.rst
route-128       44f0301   GDS         +1.028     0    +0.169    n/a       0    1,553,856 (58%)      closure-11.rst
route-129       44f0301   GDS         +0.519     0    +0.145    n/a       n/a  n/a                  closure-11.rst
route-130       44f0301*  GDS         +0.594 f   n/a  +0.140 f  n/a       n/a  n/a                  closure-11.rst
route-131       44f0301*  GDS         +0.757     0    +0.157    n/a       n/a  n/a                  closure-11.rst
route-132       e0c7b55   GDS         +0.831     0    +0.166    n/a       0    1,563,374 (67%)      closure-11.rst
route-128       3924af5   GDS         +1.028     0    +0.169    n/a       0    1,553,856 (58%)      release-8.rst
route-132       3924af5   GDS         +0.831     0    +0.166    n/a       0    1,563,374 (67%)      release-8.rst
route-133       3924af5+  GDS         +1.026     0    +0.169    n/a       0    1,547,553 (57%)      closure-11.rst
route-133       c404af3   GDS         +1.026     0    +0.169    n/a       0    1,547,553 (57%)      release-9.rst
route-132       c404af3   GDS         release-8  n/a  n/a       n/a       n/a  n/a                  release-9.rst
route-134       a59dd61   placement   n/a        n/a  n/a       n/a       n/a  n/a                  closure-12.rst
route-135       a59dd61   routing     n/a        n/a  n/a       n/a       n/a  n/a                  closure-12.rst
route-136       a59dd61+  GDS         +1.018     0    +0.171    n/a       n/a  n/a                  closure-12.rst
route-137       a59dd61+  GDS         +0.853     0    +0.156    n/a       1    n/a                  closure-12.rst
route-138       452c5ca   GDS         +0.901     0    +0.169    n/a       0    1,577,135 (59%)      closure-12.rst
route-139       452c5ca+  GDS         n/a        n/a  n/a       n/a       n/a  n/a                  closure-12.rst
route-140       bfb8f15   GDS         +0.853     0    +0.156    n/a       0    1,572,056 (68%)      closure-12.rst
route-141       54a4bed   CTS         n/a        n/a  n/a       n/a       n/a  n/a                  closure-12.rst
route-142       229d1f3   GDS         +0.878     0    +0.168    n/a       0    1,585,104 (68%)      closure-12.rst
route-138       e59683a   GDS         +0.901     0    +0.169    n/a       0    1,577,135 (59%)      release-10.rst
route-142       e59683a   GDS         +0.878     0    +0.168    n/a       0    1,585,104 (68%)      release-10.rst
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

Route-40 to route-78 recover area for release 1.2 (``closure-4.rst``, baseline ``area-1.rst``).
A commit with + is 1d561f3 with the settings that ``closure-4.rst`` names for the run; route-74
is the settings of commit d176cb7 and route-77 those of a20792a. The run of record of route-74,
``signoff-6`` on 8331d6d, passed sign-off but failed the clock trunk check and the worst-path
excerpts (``closure-4.rst``); route-77 is the layout of release 1.2, recorded by ``signoff-7.rst`` and signed off with the
release bars by ``release-4.rst`` on 3c32a51, whose final DEF is signoff-7's byte for byte. Their setup and hold are sign-off's (``signoff run --only``)
where given without f, else the flow's report of the routed layout with capacitance scaled as
sign-off scales it. Route-43 (the router's own tree repair, undone) and route-61 (stopped on a
script error) reached no layout. Area is the cells' area with the macros over the core.

Route-79 to route-86 bring the cell count of release 1.2 under its limit (``closure-5.rst``). A
commit with + is 088f6a2 with the settings that ``closure-5.rst`` names for the run; route-86 is
the settings of commit 710bdef. Route-84's detailed routing left one Metal1 spacing marker; it
was not taken further. Route-86 is the layout of release 1.2: the run of record ``signoff-8.rst``
rebuilt it from a clean checkout of 89c287b, and ``release-5.rst`` signed it off with the release
bars on 1f95f98, whose final DEF is signoff-8's byte for byte. It replaces route-77.

Route-87 to route-96 put spare cells into the base layers of release 1.3 (``closure-6.rst``). A
commit with + is dc20a07 with the spare registers and their clocks as ``closure-6.rst`` describes
for the run; the setup and hold columns are sign-off's (``--only slack,clocks,power,electrical,
constrained``), and the area column the flow's, with the macros. Route-87 routed with one Metal1
spacing marker and one antenna fault. Route-89 stopped in routing, where the clock skew ECO met
spare registers without a clock, and route-93 was stopped after the clock skew ECO took 1,660
buffers. ECO 1 on route-96 is ``eco-1.rst``. The runs of record signoff-9 (ECO 1 failed the slew
limit) and signoff-10 (both configurations SIGNOFF PASS, the own clock trunk check failing on one
net) rebuilt route-96 from clean checkouts; their rows give its figures. Route-97 is route-96 with
that tapered clock trunk net routed again, laid out from route-96's global routes with the new
step; it is the base of release 1.3, rebuilt from a clean checkout by the run of record
signoff-11 (both configurations SIGNOFF PASS, every own check passing), and ``release-6.rst``
signed it and its ECO 1 off with the release bars on 2178256, whose final DEFs are signoff-11's
byte for byte.

Other runs that decided something: ``mutant-read.rst`` (the bench on the RTL as the mutation flow
reads it), ``survivors-1.rst``, ``survivors-2.rst`` and ``survivors-3.rst`` (surviving mutants and better
tests for them), ``power-1.rst`` (power before and after the clock gates) and
``views-1.rst`` (the hand-off parasitics taken from sign-off's extraction).

Route-98 to route-109 lay out the wide derivative of release 1.4 from the patched RTL
(``closure-7.rst``), each with ``make final VARIANT=wide`` at four threads, and their timing is
sign-off's (``signoff run signoff/mte_wide.toml --only slack,clocks,power,electrical,constrained``).
A commit with + is that commit with the change that ``closure-7.rst`` gives for the run: route-99
and route-100 a placement density of 0.74 (route-100 also the cell state moved west), route-101
and route-102 the spare margin (route-102 also the setup aim of 0.9 ns), route-103 the skew window
of 0.08 ns, route-105 skew buffers in the third round, and route-106 the ring's region. Setup
marked s leaves out the scan hop with no lockup latch (DR-39), which read -1.160 and -1.171 ns.
Area is the cells, spares included, and the macros, over the core. The detailed router's markers
were not collected for these runs; sign-off's routing check of the run of record judges route-109,
the layout of record of the derivative.

Release 1.4's run of record, ``signoff-12.rst``, rebuilt route-97 with ECO 1 and route-109 from a
clean checkout of 105b9d2 (the three configurations SIGNOFF PASS, every own check passing, final
DEFs a28854b3, c208e153 and 8babfe80, each the same as the run that chose it; its DRC column is
sign-off's routing markers), and ``release-7.rst`` signed the three off with the release bars on
45c511b. The kit's extra design rules ran on the final GDS of route-97 (drc-extra-1), route-104
(drc-extra-2) and route-109 (drc-extra-3), ``drc-extra-1.rst``.

Route-110 to route-115 lay out the base outline (even numbers) and the wide derivative (odd
numbers) from the RTL with the search count, then from the repaired RTL (``closure-8.rst``), each
pair side by side with ``make final`` at four threads, timed by ``signoff run ... --only
slack,power,electrical``. The commit marked * is the repaired RTL before a last rewrite of the
measurement unit's tags that kept its function; route-114 and route-115 were built with the
settings that f7bd179 commits. Area is the flow's design area over the core, and the overflow of
these runs was not collected.

Release 1.5's run of record, ``signoff-13.rst``, rebuilt route-114 and route-115 from a clean
checkout of 1ea754b (final DEFs dea047ff and 351268d1; its DRC column is sign-off's markers): the
base SIGNOFF PASS, the derivative SIGNOFF FAIL on clock slew at bank 3 and two M2.b markers.

Route-116 to route-118 (``closure-9.rst``) mend the derivative's clock slew and M2.b markers and the
base's spare reach, and add the hold ECO after the routed repair, each with ``make final`` at four
threads from the synthesis of 1ea754b, timed by ``signoff run ... --only slack,power,electrical``
and checked by ``--only drc`` (route-116 and route-118: no marker). Route-117, marked with an asterisk, had the
row points of the spare reach in the derivative too, which its plan at bc8f5b7 leaves out; the
other two were built from files equal to bc8f5b7's but for comments and log text.

Release 1.5's run of record, ``signoff-14.rst``, rebuilt route-116 and route-118 from a clean
checkout of bc8f5b7 (final DEFs a110c1f0 and 28ade761, each the same as the run that chose it; its
DRC column is sign-off's markers): both configurations SIGNOFF PASS, every own check passing.

Route-119 to route-125 (``closure-10.rst``) lay out the mended search metric and RSRP, each with
``make final`` at four threads and timed by ``signoff run ... --only slack,power,electrical``. The
two marked with an asterisk had the routed repair aim at 1.0 ns of setup, which the committed flow
does not; route-122 stopped in the routed stage at the hold ECO's limit. Route-124 is route-121's
DEF, byte for byte.

Route-126 to route-133 (``closure-11.rst``) lay out RSRP from slot pairs, each with ``make
final`` at four threads and timed by ``signoff run ... --only slack,power,electrical``. A commit
with + is that commit with the change that ``closure-11.rst`` gives for the run (route-126 and
route-127 the first mend of RSRP, never committed; route-133 a third round of the clock skew ECO
on the base); the two marked with an asterisk had the global-route or routed repair aims that
``closure-11.rst`` gives, which the committed flow does not, and f marks the flow's own routed
reading. Route-132 was built from files equal to e0c7b55's. The DRC column of these runs is the
detailed router's marker report where it was kept.

Release 1.7's release run, ``release-8.rst``, rebuilt route-128 and route-132 from a clean checkout
of 3924af5 (final DEFs e8a86b7a and 1d76c0bf, each the same as the run that chose it) and signed
both off with the release bars: both configurations SIGNOFF PASS, every own check passing. The
global router's last report had 4 gcell edges of the base and 118 of the derivative over their
adjusted capacity, each with free tracks.

Release 1.7's base release run, ``release-9.rst``, took the base half of ``make signoff`` with
the release bars on a clean checkout of c404af3, which gives the base the third round of the clock
skew ECO: route-133 (final DEF ce568224, the same as the run that chose it) SIGNOFF PASS, every
own check passing. It rebuilt the derivative's layout beside it, route-132's DEF byte for byte,
and did not sign it off again; its row points to release-8's figures.


Route-134 to route-142 (``closure-12.rst``) lay out RSRP from the lag magnitudes, each with
``make final`` at four threads and timed by ``signoff run ... --only
parasitics,slack,power,electrical``. A commit with + is that commit with the flow change that
``closure-12.rst`` gives for the run in the working tree. Route-134 stopped after legalization and
route-135 at the hold ECO. Route-137's DRC is sign-off's routing check, which failed it on one
marker; route-138's, route-140's and route-142's are the same check, passed. Route-141 is the
derivative of the first release attempt at 54a4bed, which stopped in the clock tree stage.

Release 1.8's release run, ``release-10.rst``, rebuilt route-138 and route-142 from a clean
checkout of e59683a (final DEFs b6eacb53 and d44dabd2, each the same as the run that chose it)
and signed both off with the release bars: both configurations SIGNOFF PASS, every own check
passing.

