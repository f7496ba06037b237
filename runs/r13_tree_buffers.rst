r12 to r14: smaller tree buffers and the configuration clock
============================================================

These runs took the gated RTL of r11 to the clock tree again, in the
worktree of branch ``power`` at 6 threads, each from r11's placement.

r12 fixed the two faults that r11 showed in its timing: hold mending now
skips an endpoint whose setup slack is under 120 ps, and slew, load and
fanout are repaired again after the leakage recovery. It stopped in the
mending step::

    Assertion '__n < this->size()' failed.
    7# sta::Properties::getProperty(sta::PathEnd*, ...)

A slack query inside the loop over the path ends updated the timing and
left the remaining path ends stale. The endpoints are now taken first.

r13 is the second attempt on the position-only ratio. The tree builder may
use BUFx4 and BUFx8 beside BUFx12, since BUFx12 alone took 2.9 of the
8.7 mW of r11's position-only run. It chose BUFx8 for 2,290 of the 2,662
tree buffers and for all 135 delay buffers, and BUFx4 for none.

scripts/power_ratio.sh on 4_cts.odb, wires from placement::

    workload    window ns   cycles  SS cells mW   SS leak mW  TT cells mW
    full_load      2638.0     2902      17.2124       0.5837      20.8097
    positions      1375.0     1513       8.2134       0.6330       9.4960
    idle           2727.0     3000       2.0217       0.6767       1.7451

    idle / full_load at SS: 11.7% (target at most 15%, TT 8.4%): PASS
    positions / full_load at SS: 47.7% (target at most 35%, TT 45.6%): FAIL

=====================  ===============  ===============
figure, SS             r11              r13
=====================  ===============  ===============
full load              17.97 mW         17.21 mW
positions              8.73 mW          8.21 mW
idle                   2.24 mW          2.02 mW
clock tree, positions  3.16 mW          2.68 mW
idle / full            12.5%            11.7%
positions / full       48.6%            47.7%
=====================  ===============  ===============

The smaller buffers saved about 0.5 mW of tree power in the position-only
run and 0.7 mW at full load, so the ratio moved by less than a point. The
root branch (0.48 mW), the idle gate's branch (0.33 mW) and the position
bank's (0.38 mW) stay clocked in that run, and the leaf branches below
synthesized gates still take 1.05 mW. Outside the tree, the per-vertex path
is unchanged at about 5 mW.

r13's timing after the tree showed the other fault of this RTL's tree. The
gated core tree reaches its registers at about 577 ps at SS and the
configuration tree at 175 ps, so the crossings of the register port, which
the flow times for hold as the shift mode does, stayed 272 ps short of hold
with no room for delay cells under their 909 ps bound. r14 puts delay cells
at the ``cfg_clk`` port until its mean register arrival is within 40 ps of
the core clock's (four HB4 cells, 521 against 559 ps). On r13's database the
same step took the worst hold from -272 to -31 ps. In r14 itself::

    Clock tree: 4 delay cells on cfg_clk, mean arrival 521.2 ps against 559.3 ps on clk
    [INFO RSZ-0032] Inserted 6771 hold buffers.
    worst slack max -78.1
    worst slack min -30.4

The worst setup path runs from ``scan_in[0]`` into a register-port flop,
which only the flow's free scan enable times; in sign-off's shift mode it
has 10 ns. The worst core path is -35.2 ps in the lanes. Hold buffers
number 6,771, against 5,276 + 1,016 on the frozen RTL (r10).

Not run: global or detailed routing of the gated RTL. Both ratios were
judged after the tree, where the position-only ratio misses by more than
ten points, so routing would not change the verdict. The third attempt is
still to come; the split points at the per-vertex path outside the tree
and at the branches that stay clocked on a position-only stream.

The placed layout after r14's tree is ``img/r14_tree.png``
(scripts/layout_image.py on a DEF written from 4_cts.odb).
