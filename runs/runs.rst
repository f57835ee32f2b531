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
06   27ad770  whole sign-off      +1.317 / \-          0       +0.073    1         open    \-
07   d069f32  repaired layout     +1.317 / \-          0       +0.073    1         0       795,847
08a  98be1cf  whole sign-off      +1.317 / \-          0       +0.073    1         0       795,847
08b  04d4131  whole sign-off      +0.931 / +2.596      0       +0.068    0         0       794,778
08c  bbbdfc7  sign-off but DRC    +0.931 / \-          0       +0.068    0         \-      794,778
09a  \-       post-route repair   +1.428 / \-          0       +0.097    1         0       \-
09b  d0bdf20  sign-off but DRC    +1.412 / +2.625      0       +0.067    0         \-      800,889
09c  35999e2  release sign-off    +1.412 / \-          0       +0.067    0         0       800,889
10a  \-       holdoff ECO         \-                   \-       \-        \-        \-      \-
10b  6a57d54  holdoff, all but    +1.412 / +2.628      0       +0.068    0         \-      805,525
              DRC
10c  79bdd01  release, both       +1.412 / +2.625      0       +0.067    0         0       800,889
              revisions           +1.412 / +2.628      0       +0.068    0         0       805,525
11   90112bf  release, both       +1.412 / +2.625      0       +0.067    0         0       800,889
              revisions, whole    +1.412 / +2.628      0       +0.068    0         0       805,525
              DRC deck
12   c8a8e56  power breakdown of  \-                   \-       \-        \-         \-       \-
              run 11
13   99b9bdf  sign-off but DRC,   +1.298 / \-          0       +0.045    0         \-       827,764
              both revisions      +1.298 / \-          0       +0.045    0         \-       832,392
14   bb527ae  release, both       +1.298 / +2.694      0       +0.045    0         0       827,764
              revisions, whole    +1.298 / +2.694      0       +0.045    0         0       832,392
              DRC deck
15   ca9225a  glitch power of     \-                   \-       \-        \-         \-       \-
              runs 11 and 14
16a  \-       global route,       +1.532 / \-          0       +0.100    13        \-       \-
              compact outline
16h  \-       GDS, compact        +1.436 / \-          0       +0.096    0         0       \-
              outline
17   e7f3929  sign-off but DRC,   +1.045 / +2.289      0       +0.067    0         \-       819,320
              compact outline,    +1.045 / +2.289      0       +0.066    0         \-       824,093
              both revisions
18   f0595c9  release, four       +1.298 / +2.694      0       +0.045    0         0       827,764
              levels, whole DRC   +1.298 / +2.694      0       +0.045    0         0       832,392
              deck on the         +1.045 / +2.289      0       +0.067    0         0       819,320
              derivative          +1.045 / +2.289      0       +0.066    0         0       824,093
19a  \-       post-route repair,  \-                   \-       \-        0         \-      \-
              spares, 179 ps
19b  \-       post-route repair,  \-                   \-       \-        0         \-      \-
              trim headroom,
              136 ps
19h  6526e7a  post-route repair,  \-                   \-       \-        0         \-      \-
              cluster span,
              128 ps
20   475007f  sign-off but DRC    +1.288 / +2.412      0       +0.072    0         \-      839,804
              and LVS, base,      +1.184 / \-          0       +0.073    0         \-      844,444
              holdoff and mask    +1.288 / +2.412      0       +0.072    0         \-      839,804
21   e8a8c17  release, five       +1.288 / +2.412      0       +0.072    0         main    839,804
              levels; the whole   +1.184 / \-          0       +0.073    0         main    844,444
              deck not ended      +1.288 / +2.412      0       +0.072    0         main    839,804
22   bc901ae  release, five       +1.288 / +2.412      0       +0.072    0         0       839,804
              levels, whole DRC   +1.184 / +2.412      0       +0.073    0         0       844,444
              deck at two jobs    +1.288 / +2.412      0       +0.072    0         0       839,804
===  =======  ==================  ===================  ======  ========  ========  ======  ========

The records are, by run: 01 first synthesis and the reorder depth; 02 first
placement on the comb floorplan; 03 first routed layout and layout sign-off;
04 global-route overflow at the finger mouths; 05 post-route repair; 06 whole
sign-off runs; 07 the repaired layout in the build folder; 08 the last overflow
edge, the clock leaf trim and the first whole run that passed (08b, SIGNOFF
PASS); 09 the design rules on data nets and the release run (09c, SIGNOFF
PASS with --release); 10 the holdoff ECO and the release run of both
revisions (10c, release 1.0); 11 the whole DRC deck, the kit's SRAM models in
the bench, the holdoff faults and the keep-out trial, and the release run of
both revisions (release 1.0.1); 12 the power breakdown of release 1.0.1 and
the ranked measures; 13 the ring reorder window, the layout closure that it
needed and the sign-off of both revisions without the release bars; 14 the
release run of both revisions (release 1.1); 15 the glitch power of the
reorder window on the layouts of releases 1.0.1 and 1.1, and the power
estimates at placement and clock tree; 16 the compact outline's floorplan
trials (16a to 16i; 16a and 16h shown, with the flow's own slacks); 17 the
derivative's layouts of both revisions and their sign-off without the release
bars; 18 the release run of all four levels (release 1.2); 19 spare cells in
the full outline's base and the clock skew that they moved (trials 19a to 19h;
19a, 19b and 19h shown, with the clk_core skew of the flow's own check); 20 the
holdoff and mask revisions on the new base and the sign-off of the three
full-outline levels without the drc and lvs checks; 21 the release run of all
five levels (release 1.3), resumed once after a full disk, whose whole deck
had not ended; 22 the release run of all five levels in one command with the whole deck
at two jobs a GDS (release 1.3).
