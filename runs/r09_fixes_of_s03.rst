r09: the flow with the fixes of s03
===================================

r09 reran the flow from the floorplan with the changes that s03 asked for
(commits c7551cd and f6bac6b on top of the r08 flow), in the working
checkout with the synthesis of r08. The M7 pads over the SRAMs are two cuts
wide, each clock's part of a scan chain ends on a flop that is no
synchronizer's first stage, early port registers get clock buffers, and
repair keeps 20% below the slew limit.

The first attempt placed each macro's clock buffer beside its leaf buffer.
The buffer then drove 27 um of wire to a register file, which was clocked
150 ps after the registers that feed it::

     284.8 source latency u_pos_pred.c2_valid$_SDFFE_PP0P_/CLK ^
    -435.2 target latency u_pos_pred.u_hist_b.u_macro/wclk ^

Hold repair stopped at the tree with ``RSZ-0060 Max buffer count reached``
after 10,670 buffers. The buffers went back to the macro pins, and the
register that the tree had hung on the feeding net (here
``u_pos_pred.c2_valid``) moved to the nearest leaf below it. The run was
restarted from the clock tree.

========================  ==============================  ==============================
figure                    r08 (96bd9c1)                   r09 (f6bac6b)
========================  ==============================  ==============================
hold buffers              6,197 + 676                     2,200 + 610
setup at global route     +0.08 ps                        +5.1 ps
hold at global route      +8.6 ps                         +9.9 ps
overflow                  0                               0
instances, utilization    64,189, 67.5%                   64,966, 67.9%
router violations         0 (1 h 48 min)                  0 (1 h 40 min)
wire length, vias         433,193 um, 680,426             432,263 um, 683,124
skew buffers on ports     none                            none needed
========================  ==============================  ==============================

Hold repair needed less than half the buffers of r08, because the
register file's input paths no longer start from a register that sits one
level up in the tree. The port-register step found no register more than
38 ps early on this tree, and s04 confirms ``rst`` within the limit.

::

    [INFO DRT-0199]   Number of violations = 24415.
    [INFO DRT-0199]   Number of violations = 3625.
    [INFO DRT-0199]   Number of violations = 2298.
    [INFO DRT-0199]   Number of violations = 54.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.

The routed layout is ``img/r09_route.png``. The sign-off of this database
is s04_signoff_r09.rst.
