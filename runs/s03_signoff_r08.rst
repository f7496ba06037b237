s03: whole sign-off of r08
==========================

``make signoff`` on a fresh clone of commit 96bd9c1 ran the whole
``signoff run signoff/vsd.toml`` (both modes, SS, TT and FF) on the r08
database and GDS, then ``make own-checks``. The sign-off command took
12 minutes at 12 cores. Its verdict::

    SIGNOFF FAIL vsd (not signed off): 19 passed; failed: crossings, macros, grid, routing,
    drc, slack, clocks, record; open: electrical, goals; not applicable: frozen, antenna,
    rebuilt, levels, faults

Grid, macros, routing and slack failed only because their pending rows
from s02 no longer had anything to hold: the floating macro supply, the M8
short and the shift-mode hold misses were gone.

Sign-off checks
---------------

===========  ======  ====================================================================
check        result  figure or cause
===========  ======  ====================================================================
lock         pass
design       pass
bench        pass    full load 0.992 words per lane cycle, positions 1.016 vertices per cycle
coverage     pass    100% of lines, 99.8% of branches
mutants      pass    96.7% of 30, 100% of 20 in control logic
gatesim      pass    22 of 22
size         pass    45,935 synthesized cells against 100,000
structure    pass
equiv        pass
rtl          pass
crossings    fail    ``u_cfg_rst_sync``'s first stage feeds a lockup latch as well as its
                     second stage
placement    pass    60,419 placed cells
macros       pass    (the stale pending row aside)
grid         pass    (the stale pending row aside)
routing      pass    0 router violations (the stale pending row aside)
antenna      n/a     the kit has no antenna rules
power        pass    82.8 mW on test=full_load at SS, 68.5 mW of it in the macros
ir           pass    1.70% (10.7 mV) against 3%
drc          fail    36 markers of M7.W.2 (M7 wider than 0.64 um across) over the SRAMs, in
                     the 56 of 276 windows that the deck ran on
lvs          pass    metal and vias traced to the cells' pins (the kit has no LVS deck)
corners      pass
parasitics   pass
slack        pass    setup +15.3 ps at SS, hold +3.9 ps at FF, both modes
clocks       fail    ``rst`` clocked 68 ps ahead of the mean at SS (limit 45.5 ps); one clock
                     pin at 71.8 ps of slew at TT (limit 60 ps)
electrical   open    11 scan-enable pins of clock gates at up to 0.3276 ns against 0.32 ns
sdc          pass
constrained  pass
exceptions   pass
goals        open    test=wide 0.940 against 0.95
record       error   runs/signoff.csv held no row yet
===========  ======  ====================================================================

Own scripts
-----------

===============  ======  ==============================================================
script           result  figure
===============  ======  ==============================================================
scan_shift       pass    16 chains of 1,025 or 1,026 flops, 6 lockup latches
sim_4state       pass    no control output unknown after reset
check_floorplan  fail    scan_chains found 0 of 16 chains (a fault of the script, below)
check_gating     pass
check_vt         pass
power_ratio      fail    idle 23.3% of full load at SS (18.1% at TT) against 15%;
                         position-only 56.5% at SS (53.6% at TT) against 35%
===============  ======  ==============================================================

check_floorplan traced each chain from ``scan_in`` through the first scan
input or buffer on each net. On the routed database a flop's QN also feeds
functional buffers, and hold repair has put delay cells into the chains, so
the trace left the chain at once. The script now searches breadth-first
through buffers and delay cells, and finds all 16 chains on this database.
Its damaged copy now also cuts one flop out of its chain, on which both
scan rules fail. The clock report was added after this commit and was not
part of this run.

The idle ratio was 14.5% on the placed design with ideal clocks (p01). With
the built tree it rises to 23.3%, since the tree up to the clock gates runs
in every cycle. Neither power ratio was worked on in this run.

Clock report
------------

``scripts/clock_report.tcl`` was run afterwards on the same database with
the flow's SPEF, one corner at a time (late rise arrivals with the SDC's
derates, ps)::

    Clock clk, SS              count       min      mean       max      skew
      registers                16384     314.5     390.5     448.0     133.5
        behind a clock gate    15973     343.1     390.9     448.0     104.9
        ungated                  411     314.5     375.2     390.1      75.7
      macros                      12     381.5     390.3     399.5      18.0
    Clock clk, FF
      registers                16384     178.6     229.8     263.7      85.1
      macros                      12     220.0     227.7     236.9      16.8
    Clock cfg_clk, SS
      registers                   37     135.7     145.3     159.5      23.8

Of the 460 port registers of ``clk``, ``rst`` is the earliest at SS
(-76.0 ps from the mean, sign-off read -68 ps with its own extraction);
three clock gates reached from ``out_ready`` are 79 to 152 ps early, and
the gate reached from ``reg_req`` is 61 ps ahead of the ``cfg_clk`` mean
(doc/design_review.rst). The latest port register is 23 ps late at SS.

Causes and fixes
----------------

- The M7 markers lie where the SRAM grids' M6 straps climb to M9: pdngen
  filled the whole width of each 1.0 um M9 strap with cuts, so the M7 pads
  were 0.97 um wide. Two cuts across keep them at 0.40 um on a pdngen run of
  the same floorplan.
- The scan stitcher kept synchronizer first stages off the chain ends, but
  a chain's ``cfg_clk`` part could still end on one, where the lockup latch
  takes its output. Each clock's part now ends on another flop.
- The slow clock pin is ``u_in_fifo.skid_count[0]``, which the tree put on a
  trunk net, and the macro buffers of the input buffer, placed at the
  macros' pins, stretched that net by about 35 um. They now stand beside
  the leaf buffer that they are fed next to.
- ``rst`` leads to output ports and was clocked 68 ps early. After the tree,
  each port register more than 38 ps ahead of its clock's mean gets buffers
  on its clock pin. On the r08 tree this gave ``rst`` one buffer and left it
  33 ps early.
- The scan-enable net of the clock gates was 2% over the slew limit after
  extraction, with 10% of margin in repair. The margin is now 20%.

These changes are in commit c7551cd, and they rerun the flow from the
floorplan (r09).
