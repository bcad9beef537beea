Top global route of the placed design (top-g1)
==============================================

The placed top (top-p2) was taken through global routing once, without a
clock tree, to check the south strip, which carries the R bus, the link wires
of all four lanes and the lane control under the lanes. The router used M2 to
M7 and reported no overflow on any layer::

    M2              859774        150865           17.55%             0 /  0 /  0
    M3              960147        163654           17.04%             0 /  0 /  0
    M4              860019        153027           17.79%             0 /  0 /  0
    M5              750708         55139            7.34%             0 /  0 /  0
    M6              646391         86755           13.42%             0 /  0 /  0
    M7              524430          7449            1.42%             0 /  0 /  0
    Total          4601469        616889           13.41%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 432942 um

The picture images/trf_top_congestion.png shows the guide demand per 2.16 um
tile as a share of the tile's tracks (blue below half, red at or above all
of them), made by flow/common/congestion_map.tcl and congestion_png.py. In
the strip under the lanes the horizontal demand has a median of 0.46 and a
90th percentile of 1.45 of the tracks, and the west column is as full. The
metric marks one track in every tile that a guide covers, so it overstates
use where guides are wide. It agrees with the router in showing the strip and
the column as the busiest parts of the die and the east end of the strip,
past the last lane's slice, as nearly empty.

The first attempt went through the clock tree first. Repair after the tree
started at a WNS of -3,002 ps on the record credit counters, with the lanes
timed from an abstract of the placed lane without its clock tree, so the run
was stopped and global routing was run on the placed database instead. The
clock tree of the top, balanced to the lanes' own insertion, is the next
step. Detailed routing was not run, so whether the strip routes at that
demand is not known.
