s04: whole sign-off of r09
==========================

``signoff run signoff/vsd.toml -j 12 --record`` ran on the r09 database
and GDS in the working checkout (commit f6bac6b for the flow, the pending
list of s03), and wrote the first ``runs/signoff.csv``. It took 13 minutes.
``make own-checks`` followed on the same database. The verdict::

    SIGNOFF FAIL vsd (not signed off): 23 passed; failed: crossings, drc, clocks; open:
    electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Crossings, DRC and clocks failed only on the pending rows of s03, which no
longer had anything to hold. With those rows removed, a second whole run on
the same database (``--out build/signoff/vsd-open``, 7 cores) gave::

    SIGNOFF OPEN vsd (not signed off): 27 passed; open: electrical, goals; not applicable:
    frozen, antenna, rebuilt, levels, faults

===========  ======================================  ======================================
check        s03 (r08)                               s04 (r09)
===========  ======================================  ======================================
slack        setup +15.3 ps, hold +3.9 ps            setup +9.3 ps, hold +2.7 ps
clocks       ``rst`` 68 ps early, one pin at 71.8 ps  pass: port skew 30.3 ps, slew 39.7 ps
crossings    lockup latch on a first stage           pass
drc          36 M7.W.2 markers (56 of 276 windows)   pass (56 of 276 windows)
electrical   11 pins, worst 0.3276 ns                27 pins at SS, worst 0.3428 ns
ir           1.70%                                   1.74%
power        82.8 mW at SS, full load                83.0 mW at SS, full load
placed cells 60,419                                  61,196
others       pass                                    pass (lvs, gatesim, rtl, equiv, mutants,
                                                     coverage, routing, grid, macros ...)
goals        test=wide 0.940                         test=wide 0.940
===========  ======================================  ======================================

The slew misses now sit on data nets. The worst is a net of 96 loads driven
by one BUFx10 from placement repair (``place8249``), whose routed wire is
longer than global routing estimated, so the 20% margin did not cover it.
It reads 0.3558 ns at FF. An engineering-change round of repair_design on
the routed database is the intended fix. The flow has no such stage that
has been shown to work yet, so these pins stay open.

Own scripts on r09: scan_shift, sim_4state, check_floorplan (16 chains,
5 lockup latches), check_gating (97.4% of flops gated) and check_vt (804
SLVT cells, 1.3%) pass.

scripts/power_ratio.sh on r09 with the flow's SPEF (cells only, the macros
left out)::

    workload    window ns   cycles  SS cells mW   SS leak mW  TT cells mW
    full_load      2638.0     2902      18.1493       1.0150      21.1611
    positions      1375.0     1513       9.9886       1.1172      11.0259
    idle           2727.0     3000       4.1169       1.1973       3.7092

    idle / full_load at SS: 22.7% (target at most 15%, TT 17.5%): FAIL
    positions / full_load at SS: 55.0% (target at most 35%, TT 52.1%): FAIL

Both ratios stay open (23.3% and 56.5% on r08). No change of this run
aimed at them.

The clock report (``make clock-report``, flow's SPEF, one corner a
session, late rise arrivals in ps)::

    Clock clk, SS              count       min      mean       max      skew
      registers                16384     309.8     366.1     409.5      99.7
        ungated                  411     349.9     366.6     387.7      37.8
      macros                      12     378.1     381.0     385.0       6.9
    Clock clk, FF
      registers                16384     182.4     215.1     239.1      56.7
      macros                      12     217.4     222.3     227.2       9.8

The macros arrive 15 ps after the register mean at SS, within 6.9 ps of
each other (r08: at the mean, spread over 18 ps). The registers on port paths lie
between -31.4 and +12.8 ps of the mean at SS. The four clock gates that
``out_ready`` reaches are 101 to 130 ps early, and the one that ``reg_req``
reaches 74 ps (doc/design_review.rst). The own-checks target fails on the
two power ratios only.
