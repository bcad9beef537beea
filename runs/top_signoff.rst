Top sign-off groups on the routed top (top-s1)
==============================================

The routed top of top-f1 (no ECO at the top, the lane's views and GDS from
before its ECO) was given to ``signoff run signoff/trf_top.toml`` in two
groups side by side, ``--only timing`` and ``--only layout``, each with a
folder of its own. The function, logic and decks groups (DRC, LVS) were not
run, and there is no whole lane run for the ``levels`` check. The timing
group gave::

    PASS  parasitics   3 of 3 items passed, 369 s
    FAIL  electrical   6 of 13 items passed, 369 s
            fail slew/func/SS: 108 pins over; worst clkbuf_leaf_167_clk_regs/A 0.6965 ns (at most 0.32), clkbuf_leaf_166_clk_regs/A 0.6958 ns (at most 0.32)
            fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[16], scan_out[17], scan_out[18]
    FAIL  slack        41 of 48 items passed, 371 s
            fail setup/func/SS: -0.076157 ns (at least 0), u_fetch/running[61]$_SDFFE_PP0P_/QN to u_test_ctrl/status_fail[24]$_SDFFE_PP0P_/D; 130 of 19805 endpoints miss, by 4.473 ns in all
            fail hold/func/FF: -0.061431 ns (at least 0), u_distributor/repeat_data[41]$_SDFF_PP1_/QN to u_fetch/control_address[14]$_DFFE_PP_/SI; 153 of 19770 endpoints miss, by 2.448 ns in all
    PASS  corners      11 of 11 items passed, 372 s
    PASS  exceptions   3 of 3 items passed, 1259 s
    PASS  constrained  19 of 19 items passed, 1260 s
    FAIL  clocks       11 of 16 items passed, 1260 s
            fail port_skew/func/TT/clk: 0.16123 ns (at most 0.05), u_distributor/done_id[6]$_SDFF_PN0_/CLK at 0.731, mean 0.5697; 60 of 340 port registers over
            fail slew/func/TT: 82.368 ps (at most 60), u_tap/tdo$_DFF_N_/CLK; 3 of 9311 pins over
    PASS  sdc          21 of 21 items passed, 1262 s
    figures: period_ns=1 setup_slack_ns=-0.076157 hold_slack_ns=-0.061431 timed_endpoints=40807 exceptions=10 excepted_endpoints=328 max_delays_ns=11

Setup and hold agree with the flow's final report (-76.2 and -63.7 ps).
The lanes are timed by their Liberty views, not flat. The worst slews are
on the inputs of two leaf buffers of the top's register tree (697 ps), so
one of the stock tree's upper nets is left unbuffered over a long wire;
that net has not been read. Port skew is the stock tree's spread over the
top's port registers, which the planned trunk was meant to cure.

The layout group gave::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 154 s
    PASS  grid         9 of 9 items passed, 323 s
    FAIL  macros       10 of 11 items passed, 811 s
            fail lef/trf_lane: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, the obstructions on SLVTN and 7 more
    PASS  power        4 of 4 items passed, 1102 s
    FAIL  ir           1 of 3 items passed, 1704 s
            fail drop/VDD: 5.7211 % (at most 1.2), 36 mV at clkbuf_leaf_239_clk_regs (303.102, 229.77)
            fail drop/VSS: 17.875 % (at most 1.2), 113 mV at wire7660 (109.728, 21.06)
    FAIL  routing      5 of 6 items passed, 1821 s
            fail rules/Metal_Spacing/M3: 15 in .../trf_top.layout/routing/violations.txt: VSS and net7362 at 40.725 26.976 um, VSS and net7395 at 2.925 82.644 um, VSS and net7405 at 3.069 126.876 um and 12 more
    figures: die_area_um2=1.1618e+05 core_area_um2=1.1456e+05 cell_area_um2=7063.4 wire_length_um=4.3711e+05 power_mw=28.201

The top draws 28.2 mW at the workload, counting the lanes only by what
their Liberty views state, so it is an estimate. VDD_RPL passes IR with the
bumps as sources. VDD drops 5.7% and VSS 17.9%, the worst VSS point in the
south strip. scripts/ir_map.py drew images/trf_top_ir_VDD.png and
images/trf_top_ir_VSS.png from sign-off's voltage reports (2 um tiles, red
at the worst drop). The VSS drop lies along a single row of cells just
below the westmost lane's south edge, and nowhere else: that row's VSS rail
seems joined to the straps only at its ends. VDD_RPL has only the four
lanes' pins at the top, so its pass says nothing about the lanes' rail; the
lane's own run read 0.76% fed over its pins (lane-s1). The cause of the
VSS row was not looked for further. The 15 M3 spacing faults
are the detailed route's markers.

The top was routed with the lane's abstract written from its tree, and
sign-off compares the routed lane's, whose obstructions on the implant
layers differ. Each miss is a row of signoff/pending.
