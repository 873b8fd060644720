===============================
Run 15: The Layout of Record
===============================

1 Setup
=======

The ECO stage at commit a90d261 on the routed database of run 11 (stages
through routing from commit 676d730), in a clone whose results up to
``5_route.odb`` were run 11's: the ECO removes only the fill cells, keeps
the decap, repairs on parasitics extracted in a session of its own, and
routes again only the changed nets. The merged layout was filled by
``flow/finish_gds.py`` at 3e3581d (raster from the die origin, 1.2 um
GatPoly stripes, a shifted raster for the smallest metal tiles).

Sign-off ran in two parts on this database: ``signoff run --only`` every
check but DRC and LVS, into ``build/signoff/final``, and ``--only drc,lvs``
on the filled layout.

2 Tool Output
=============

ECO log::

    ECO extracted, before repair: worst slack max 0.48, min 0.06
    ECO: 157364 fill cells removed
    ECO: 109 cells new, resized or moved, 27 nets with new connections
    ECO: 147 nets unrouted for incremental routing
    detailed route: 1240 violations at the first pass, 0 at the end; no DRT-1010

Sign-off, every check but DRC and LVS::

    FAIL  slack       hold/shift/slow_1p08V_125C: -0.010594 ns, ro_rst_n to
                      u_core.u_ro_reset_to_core.u_stage0/D; 1 of 17936 endpoints
                      (setup met in both modes, hold met in func)
    OPEN  electrical  slew: rf_bank1 A_DIN[30] 0.8952 ns, A_DIN[31] 0.6834 ns (at most 0.5952)
                      capacitance: 5 pins, worst hb_bank2 B_DOUT[5] 76.27 fF (at most 64)
    OPEN  routing     top_layer only (56 port nets at the bond pads)
    FAIL  clocks      only the pending row to remove
    PASS  lock, design, size, structure, crossings, equiv, placement, antenna,
          parasitics, corners, coverage, bench, constrained, exceptions, sdc

DRC and LVS on the filled layout (``--only drc,lvs``)::

    PASS  lvs  24 of 24 items passed
    density: M2Fil.h 18.162% and M3Fil.h 19.493% in the window (400,400)-(1200,1200)
    front, wells, back: no markers but 830 Pad.fR beside the pads (not counted)
    three extra decks still running when the session's work was landed

3 Diagnosis
===========

- Setup and functional hold are met; the search loop is no longer a miss.
- The one shift-hold miss is a port path that the ECO's own repair read at
  +0.02 ns; the 0.03 ns between the two readings is the ECO's margin.
- The readout-FIFO data pins sit behind ``wire17083`` and ``wire17084``,
  sg13g2_buf_1 repeaters that the ECO's design repair placed 300 um from the
  pins. With extracted parasitics loaded, the repair reads the new nets by
  wire-load model, so it saw them as short. The hit-buffer outputs drive
  read registers placed about 270 um from the pins, which placement did not
  pull to the macro.
- DRC: the two density windows hold the interpolator's black box, 400 um
  square with no metal of its own; every other window passes with the new
  fill, and the off-grid and GatPoly markers of run 12 are gone.
- Next: a second extraction and repair round inside the ECO before the
  final route, and read registers placed against their macro's pins.
