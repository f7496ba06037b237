s01: sign-off checks on the post-tree netlist
=============================================

Detailed routing of r06 had not finished, so the checks that need only the
netlist were run on its global-route database (5_1_grt.odb, commit 35e283b,
RTL fa94c73), pointed at with ``-D results=``. The logic does not change in
detailed routing, so these results carry over to the routed database. The
timing, layout and deck checks need the routed database and were not run.

=============  ======  ==========================================================
check          result  figure or cause
=============  ======  ==========================================================
size           pass    45,813 synthesized cells against 1.5 x 100,000
gatesim        pass    22 of 22 items: every bench run on the synthesized and
                       the post-tree netlist, from random starts and all ones
structure      pass    7 of 7 after listing the lockup latches, the unread test
                       mode, the register bits that read 0 and the ignored
                       input bits (the first run failed on the last two)
crossings      pass    8 of 8: both resets, the request and acknowledge
                       synchronizers, and the held command and read data
equiv          pass    6 of 6, post-tree netlist against the synthesized one
rtl            fail    2,390 of 16,141 registers unproved, 3 shown to differ
=============  ======  ==========================================================

The ``rtl`` failure is one of names. The flow's synthesis flattens unpacked
register arrays into one vector per array, so ``u_blk_buf.lane_goal`` (two
entries of five live bits) becomes ``lane_goal[0][0]`` to ``[0][9]``, while
the sign-off's own reading of the RTL keeps ``lane_goal[0][..]`` and
``lane_goal[1][..]``. The checker then pairs ``lane_goal[0][5]`` of the
netlist (entry 1, bit 2) with entry 0, bit 5 of the RTL and finds them
different::

    differs registers u_blk_buf.lane_goal[0][5]
    differs registers u_blk_buf.lane_goal[0][6]
    differs registers u_blk_buf.pos_done
    only in the final netlist: u_prefix.high_data[0][128]   (256 such bits)
    only in the RTL: u_bitplane.row_select[24]              (32 such bits)

Everything fed by such a register is then unproved. flow/synth.tcl now
maps the small register arrays to flops before ``synth``, so each element
keeps its RTL name. On the netlist synthesized that way (flow variant
``names``, read as the final netlist) the first run left 9 registers
differing, all through six RTL bits that synthesis removes by design::

    note: 6 registers of the RTL have no partner: u_unpack.block_sizes[1], u_unpack.block_sizes[0],
          u_blk_buf.last_row[1][1], u_blk_buf.last_row[1][0], u_blk_buf.last_row[0][1] and 1 more

Bits 1:0 of a block's last row are always 3, since a block has a multiple
of four rows, and slot 0's size is always read from the table at the
header. With those six listed under ``[[retimed]]`` the check passes (7 of
7 items). The r06 database was built with the earlier script and keeps the
old names, so its own rtl result stands as above until the flow is run
again.

The project's own scripts on the same database:

==================  ======  ==================================================
script              result  figure
==================  ======  ==================================================
check_gating.tcl    pass    15,985 of 16,427 flops behind a clock gate, 97.3%
check_vt.tcl        pass    862 SLVT cells of 61,582, 1.4%; none on the clock
sim_4state.sh       pass    no control output unknown after reset
scan_shift.sh       pass    16 chains (1,026 and 1,027 flops, 6 lockup
                            latches), a 1,127-cycle pattern at 10 ns
==================  ======  ==================================================
