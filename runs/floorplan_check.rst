Floorplan check on a damaged lane (lane-p3)
===========================================

``scripts/check_floorplan.tcl`` was run on the placed lane of lane-p3 and on
a copy of it with three faults made in odb: the trace buffer turned from MY to
R0 about its origin, which moves its outline over rows and cells; ``rec_valid`` moved
to the west edge; and an unconnected ``DFFHQNx1`` added as
``u_decode/unswapped_flop``. The damaged copy failed with exit status 1::

    check_floorplan: FAIL u_tbuf/u_sram/u_macro has 315 rows and 4630 cells in its halo
    check_floorplan: FAIL u_tbuf/u_sram/u_macro is R0, expected MY
    check_floorplan: FAIL 1 pins on the wrong side, such as {rec_valid on west, expected north}
    check_floorplan: FAIL 1 flops not swapped to scan flops, such as u_decode/unswapped_flop
    check_floorplan: 4 checks failed

The database itself passed with exit status 0::

    check_floorplan: ok   MAX_ROUTING_LAYER M5 as locked
    check_floorplan: ok   utilization 56.2% of 16386 um2 free, target density 62.0%
    check_floorplan: ok   halos of 7 macros clear
    check_floorplan: ok   358 pins on their sides
    check_floorplan: ok   12484 scan flops, every other flop listed as unscanned
    check_floorplan: all checks passed

The routing-layer, utilization and top-level checks (strips, lane row,
channels, record pins over their lane) were not given a bad input.
