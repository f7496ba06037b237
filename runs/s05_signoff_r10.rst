s05: sign-off of r10
====================

The whole sign-off run and every own script on r10's final database, made
in a checkout of r10's commit (3238a41) that reused the routed stages of the
working checkout by their hashes. The final stage (fill, report, GDS) ran
there, without the ECO stage, whose detailed route had not converged::

    signoff run signoff/vsd.toml -j 10 --record --out build/signoff/s05
    make own-checks NUM_CORES=4

The verdict::

    SIGNOFF FAIL vsd (not signed off): 24 passed; failed: slack; open: electrical, goals;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` had no locked limits beside that checkout and compared nothing.
The limits file there equals the one in this repository.

===========  ======================================  ======================================
check        s04 (r09)                               s05 (r10)
===========  ======================================  ======================================
slack        setup +9.3 ps, hold +2.7 ps             setup +15.7 ps, hold -2.2 ps at FF on one
                                                     scan input (``group_data[100]/SI``),
                                                     in both modes: FAIL
electrical   27 data pins over 0.32 ns at SS         2 scan-enable pins of one clock gate,
                                                     worst 0.3313 ns: open
clocks       clock slew 39.7 ps, port skew 30.3 ps   pass, clock slew 29.5 ps at TT, port skew
                                                     25.1 ps (clk) and 10.6 ps (cfg_clk) at SS
ir           1.74%                                   1.72% (10.8 mV) at SS
power        83.0 mW at SS, full load                82.65 mW at SS, full load
drc          clean in 56 of 276 windows              clean in 56 of 276 windows
goals        test=wide 0.940                         test=wide 0.9399 (this RTL): open
others       pass                                    pass (lvs, gatesim, rtl, equiv, mutants,
                                                     coverage, routing, grid, macros, crossings)
===========  ======================================  ======================================

The fanout bound took the slew misses from 27 data pins to two pins on the
scan-enable net of one synthesized clock gate and its split copy, 11 ps over
the limit. Setup improved by 6 ps. The one hold miss is a scan input at FF
whose 2.2 ps the ECO stage would have mended: it found 15 endpoints under its
3 ps margin and 3 buffers for the slew net, but its detailed route did not
converge (runs/r10_fanout_bound.rst).

Own scripts on r10::

    scan_shift: PASS
    sim_4state: PASS
    check_floorplan: 0 failed (16 chains of 1,025 and 1,026 flops, 6 lockup latches)
    gated share: 97.4% (target at least 90%)
    SLVT cells: 823, share 1.5% (target at most 32%)

    workload    window ns   cycles  SS cells mW   SS leak mW  TT cells mW
    full_load      2638.0     2902      17.6904       1.0057      20.6039
    positions      1375.0     1513       9.7000       1.1010      10.6821
    idle           2727.0     3000       3.9488       1.1789       3.5279

    idle / full_load at SS: 22.3% (target at most 15%, TT 17.1%): FAIL
    positions / full_load at SS: 54.8% (target at most 35%, TT 51.8%): FAIL

This is the frozen RTL, so both ratios stay where s04 had them. The gated
RTL (r11 and r13) has not been routed yet.

The clock report at SS gives the registers of ``clk`` between 335.6 and
410.5 ps (mean 378.0, skew 74.9 ps, against 99.7 on r09) and the macros at
370.0 to 399.6 ps. On this RTL the gate that ``out_ready`` reaches is still
129 ps early, which the gated RTL removes.

The hand-off views of this database were written from it and are the ones
in ``views/`` (the Liberty of each corner compared with flat timing of the
block to 0.00 ps on 80 arcs a corner). They belong to r10, not to the
current RTL.
