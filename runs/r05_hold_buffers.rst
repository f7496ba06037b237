r05: scan enable at the mean arrival, hold repair still short of buffers
========================================================================

With the scan enable timed from the registers' mean clock arrival (r04),
the flow was run again from synthesis, since the constraints are a
synthesis input. Global placement came out slightly different, with 6
lockup latches and 85 clock gate copies (r04: 5 and 415). Setup repair after
the tree closed as before, and hold repair again stopped at the buffer
limit, now with half as many endpoints::

    [INFO RSZ-0094] Found 41 endpoints with setup violations.
    final |  0 |  18 |  2 |  0 |  1 | +0.0% |  0.251 | -102608.6 |  0.0 |  0 | _52850__split7/ENA
    [INFO RSZ-0046] Found 14331 endpoints with hold violations.
        0 |  0 |     0 |  0 | +0.0% | -75.794 | -52801.488 | u_in_fifo.u_ram_hi.u_macro/wdata_in[38]
    final |  0 | 10651 |  0 | +5.4% | -64.567 | -11297.259 | u_in_fifo.u_ram_hi.u_macro/wdata_in[38]
    [ERROR RSZ-0060] Max buffer count reached.

The worst endpoints are now macro inputs, whose view asks for 50 ps of hold
at every corner. On top of that come the 8 ps of uncertainty and the 15 ps
margin, against about 30 ps from a flop's clock pin to the macro pin at the
fast corner. The repair used BUFx2, the platform's hold buffer, worth about
10 ps each there. The rest of the 14,331 endpoints failed by 3.7 ps on
average, most of them scan paths between neighbouring flops on different
leaves, and many of them inside the margin only.

Two changes follow. Hold repair after the tree may use the kit's HB delay
cells (``HB1xp67`` to ``HB4xp67``), which the platform's ``*xp*`` pattern
bars from all other repair. The margin drops from 15 to 10 ps, because
global route repairs hold again with global-route parasitics.

=======================  =======================  =======================
figure                   r04                      r05
=======================  =======================  =======================
hold endpoints failing   30,698                   14,331
worst hold at start      -258.9 ps (SE pin)       -75.8 ps (macro input)
hold buffers at stop     10,440                   10,651
setup WNS after repair   +0.6 ps                  +0.3 ps
=======================  =======================  =======================

No database was written.
