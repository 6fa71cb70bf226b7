Run 09: second detailed route, stopped, and the band's horizontal tracks
=======================================================================

Detailed route of run 08's database (met1 reserve 0.1 everywhere and 0.25 more
in the band and pocket, zero overflow), 12 threads. It was stopped during the
second iteration::

    [INFO DRT-0199]   Number of violations = 70808.
    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0      0   9061      0   2035      0   1861      0    245
    Short                0     19  39379     39   6869      3   5061     61    233
    Completing 50% with 66895 violations.        (second iteration)

That is better than run 07 (99,603 after the first iteration), but the count
falls by a few percent an iteration where a converging route halves it, and
met1 still carries most of the shorts.

We then looked at what the band has to carry. Horizontal routing has only met1
and met3, since met5 is the chip's. Between the band faces of the two macro
rows there are 400 um, which hold 1,176 met1 and 588 met3 tracks. The global
route guides of this pass hold 2.50 m of horizontal wire, and a vertical cut
through the band crosses about 1,100 to 1,250 horizontal nets, spread over
every unit of the data path (the largest shares are ``scan_en``'s buffer tree
with 122 mm, the CFAR's reference registers with 78 mm, the range words, the
resampler's samples, the line delay's captures and the coefficient lines, each
about 60 mm). In rows of cells only about half of met1 is usable for routing,
because the pins and rails take the rest, so the band's usable horizontal
tracks are about 1,200 and the demand is about the same. No layer adjustment
can fix that: more met1 reserve moves the overflow into the strips, less puts
shorts in the cell rows.

The halos do not change the routing room, since wires may cross them. They do
change the cell density, which sets how much met1 the pins take. With the
52 um band-face halos, which came from the placed cell area, the band was
about 60% dense and up to 96% in 50 um tiles. The routed cells, which count
for the utilization, need only 32 um halos (see run 10), which lowers the
band's density by about a sixth. Run 10 takes that step. A floorplan that
gives the band more horizontal tracks (a taller band, fewer nets along it)
needs a change of the plan and its review, and is not part of this pass.

==========================  ===========  ============================
Figure                      Run 07       Run 09
==========================  ===========  ============================
met1 reserve in the band    0.1          0.1 and 0.25
Violations, iteration 0     99,603       70,808
Violations, iteration 1     77,721       about 66,000 at half way
met1 shorts, iteration 0    65,056       39,379
==========================  ===========  ============================

No routed database, GDS or sign-off figure came from this run.
