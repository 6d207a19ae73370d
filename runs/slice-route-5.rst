=============
slice-route-5
=============

Runs 3 to 5 of the slice took the placement script further, one trial
global route each, until the overflow beside the sensor was small enough to
leave to the detailed router.

============== ====================================================== ================= ==============
Run            Change                                                 Edges short of    Tightest area
                                                                      tracks
============== ====================================================== ================= ==============
slice-route-2  broadcast held twice, spine 261.36 um                  42,219            3,042%
slice-route-3  each copy at the centre of its four multiplexers,      57,830            3,273%
               smaller reserves in the global router
slice-route-4  multiplexers halfway from the keep-out's edge on       5,569             1,604%
               their own side, launch transport registers halfway
               to the copy on their own side
slice-route-5  copies and transport registers moved as groups that    23                126%
               keep the spread of global placement
============== ====================================================== ================= ==============

In ``slice-route-3`` the west copies stood at x = 357 um, but the
multiplexers of banks 1 and 5 at x = 430 um, east of the keep-out's west
edge, and the launch transport registers of the west lanes east of it too,
so that requests crossed the sensor's column two or three times. The cut at
x = 420 um then had 11,033 nets for 10,323 tracks. ``slice-route-4`` put
every multiplexer and transport register on its own side, and the cut
routing message went away, but every copy, drawn to one point, became a block
of 2,640 flip-flops that the legalizer packed solid, and the gcells around it
asked for 1.5 to 2 times their horizontal tracks. Moving each group as a
whole, with the spread that global placement gave it, cured that.

``slice-route-5`` still stopped the global route (GRT-0116) with 827 tracks
of overflow on 818 gcell edges, 23 of them short of tracks, at the two
copies' groups and the keep-out's north-west corner. From ``slice-route-6``
the flow lets the global route finish with that overflow
(``-allow_congestion``) and leaves it to the detailed router, which is the
first step that the process would not take at a cleaner result.
