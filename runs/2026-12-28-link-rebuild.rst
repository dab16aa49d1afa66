Partition: rebuilt from a clean build folder
============================================

The partition's signed-off database (run 2026-12-26-link-clock-layers) was
built by clock-tree inputs older than the committed ones, so the flow could
not make it again. This run built the partition from an empty build folder
with the committed flow of commit 8021034, which lets the clock-layer ECO
step over a repair step that stops on DRT-1231::

    make link-route LINK_CPUS=7-14
    make link-views LINK_CPUS=7-14

It stopped in the clock-layer ECO, so the partition has no database or
views from the committed flow yet.

Stages
------

===================================== ============== ===================================================
stage                                 wall time      result
===================================== ============== ===================================================
synthesis to detailed route           33 min         0 router markers; scan restitch 13,441 um before, 14,562 after
timing repair and reroute (5_4)       16 min         0 markers
clock leaf pass                       525 s          leaf nets routed with 0 markers
trunk passes 0 to 3                   791, 994,      1,010 shapes over the clock-layer rule to 49
                                      889, 667 s
check and repair rounds 0 to 9        about 2 h      49 shapes to 0 by round 3; 74 router markers from round 4 on
check and clean                       214 s, 675 s   35 nets named in markers routed again
verify                                about 4 min    1 marker: FLW-0963
===================================== ============== ===================================================

The scan restitch after the clock tree read 13,441 um of flop-to-flop length,
as the clean build of commit 55d319f did, so the flow repeats itself from a
clean folder. The repair steps stopped on DRT-1231 eight times in all, six
of them at offset -5 on ``u_credit.sat_balance[387]`` SE (the pin that
stopped the clean build of commit 55d319f), and each time the next step went
on.

The marker left
---------------

::

  violation type: Short
        srcs: net:_21172_ net:_21174_
        bbox = (77.3280, 18.4210) - (77.3520, 18.6030) on Layer M5

Both nets are trunk nets of ``u_credit``'s tree. A repair round routes again
only one trunk net of a marker that names two, the one whose nearest pin
lies farther from the marker, among the other's fixed wire. From round 4 to
round 9 that was ``_21172_`` alone, and each round ended on the same short
with ``_21174_``. The clean pass routes again only the signal and leaf nets
of the markers, which cleared the other 73, so the short reached the verify
pass. A failed pass removes ``6_1_fill.odb``, so the 3 h 31 min of the
clock-layer ECO are lost.

Fix for the next run
--------------------

Commit 5c2ef0b makes odd repair rounds take the nearer net of such a pair,
so that ``_21174_`` is routed again round the fixed ``_21172_`` in round 5.
It has not run yet. Rounds 4 to 9 routed one net each at about 13 minutes a
round; most of that is the router's set-up and the step that stops on
DRT-1231.
