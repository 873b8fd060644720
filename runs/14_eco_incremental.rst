======================================
Run 14: ECO Stage, Incremental Reroute
======================================

1 Setup
=======

The ECO stage at commit ae3342e on run 11's routed database, as in run 12:
extraction in an OpenROAD session of its own, then the changed nets and
every net on a macro or pad pin unrouted and routed again from incremental
global routes. The layout given to ``signoff run --only drc,lvs`` was filled
again by the fill script with the raster at the die origin and 1.2 um
GatPoly stripes, as committed in a90d261.

2 Tool Output
=============

ECO log::

    ECO extracted, before repair: worst slack max 0.48, min 0.06
    Shift mode before hold repair: worst slack min -0.23; after: 0.02
    ECO: 67 cells new, resized or moved, 27 nets with new connections
    ECO: 2088 nets unrouted for incremental routing
    detailed route: 2180 violations at the first pass, 0 at the end

``signoff run`` in full (stopped during DRC and LVS)::

    FAIL  slack       hold/shift/slow: -0.006772 ns, ro_rst_n to u_core.u_ro_reset_to_core.u_stage0/D
    OPEN  electrical  rf_bank1 A_DIN[30] 0.8849 ns and A_DIN[31] 0.6635 ns (at most 0.5952);
                      hb_bank2 B_DOUT[5] 73.49 fF and B_DOUT[4] 72.3 fF (at most 64)
    OPEN  routing     top_layer only
    PASS  setup, clocks, sdc, crossings, equiv, power, ir, gatesim, mutants, coverage, bench

``make checks`` on the same database::

    cells: MISS decap_share, 0.00% of the row area, under 8%

3 Diagnosis
===========

- Routing rules are clean again: the wires keep their patches.
- The ECO's ``remove_fillers`` took the decap cells with the fill cells, so
  the layout had no decap. The ECO now removes only the fill cells' masters.
- Rerouting every macro net moved the two readout-FIFO data nets again
  (their drivers, repair's ``wire17083`` and ``wire17084``, are sg13g2_buf_1
  cells about 300 um from the macro pins); only changed nets are rerouted
  now. The two hit-buffer outputs drive read registers placed about 270 um
  from the pins.
