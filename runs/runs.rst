Runs
====

Each row is a run that decided something. Slacks are at the slow corner for
setup and at the fast corner for hold, in ns; area is the standard-cell area
in um2 without the macros. A dash means that the stage did not produce the
figure.

===  =======  ==================  ===================  ======  ========  ========  ======  ========
Run  Commit   Stage reached       Setup WNS core/link  TNS     Hold WNS  Overflow  DRC     Area
===  =======  ==================  ===================  ======  ========  ========  ======  ========
01   09d3433  synthesis           (ideal clocks only)  \-      \-        \-        \-      589,166
02   e5be6a5  detailed placement  +0.914 / +1.776      0       \-        \-        \-      \-
03   1340d1e  GDS                 +1.134 / +2.719      0       +0.056    3         0       797,113
04   afec928  GDS                 +0.893 / +2.634      0       +0.099    0         0       798,978
05   b1ced09  post-route repair   +1.286 / +2.661      0       +0.086    1         0       795,847
===  =======  ==================  ===================  ======  ========  ========  ======  ========

Records: ``01_first_synthesis.rst``, ``02_first_placement.rst``, ``03_first_route.rst``,
``04_overflow.rst``, ``05_post_route_repair.rst``.
