=====================================
Run 12: ECO Stage With a Full Reroute
=====================================

1 Setup
=======

The ECO stage (``flow/eco.tcl``, in the density-fill stage) at commit
98cf574, on the routed database of run 11: ``make flow-final FLOW_CORES=8``
in a clone whose results up to ``5_route.odb`` were run 11's. The ECO
extracted the routed design with the kit's OpenRCX rules, repaired on those
parasitics, and routed the whole design again from a fresh global route.
The merged layout was filled by ``flow/finish_gds.py`` at 643e5b0.

2 Tool Output
=============

ECO log::

    ECO extracted, before repair: worst slack max 0.48, min 0.06
    Inserted 13 buffers in 29 nets (design repair); 1 shift hold buffer
    ECO: 67 cells new, resized or moved, 25 nets with new connections
    ECO: 36030 signal wires removed

``signoff run`` in full (stopped once run 14 was ready, DRC unfinished)::

    PASS  slack (setup and hold met in both modes; only pending rows to remove)
    FAIL  electrical  rf_bank1 A_DIN[30] 0.8575 ns, A_DIN[31] 0.6001 ns (at most 0.5952)
    FAIL  routing     Min_Area Metal2 8227, Metal3 1127, Metal4 297; Metal_Spacing 4; top_layer
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    PASS  lvs, ir, power, gatesim, mutants, coverage, bench, equiv, crossings
    DRC decks read so far: density 3 markers (GFil.g 14.795%, M2Fil.h 21.523% and
    M3Fil.h 21.791% in the window (400,400)-(1200,1200)), 168,544 off-grid fill
    edges, 37,036 M2.d to M4.d minimum-area markers

3 Diagnosis
===========

- The ECO extracted the routed design in place before writing it, and
  extraction drops the wires' patches: hence the minimum-area markers. The
  same in-place extraction is what made the router stop on DRT-1010 in the
  trials of an incremental reroute.
- The full reroute moved a readout-FIFO data net, whose macro pin then read
  0.86 ns.
- The fill raster followed each region's own origin, off the 5 nm grid, and
  1.0 um GatPoly stripes left the die at 14.8% of GatPoly.

Fixed in ae3342e (extraction in its own session), c13d00e (incremental
reroute) and in the fill script (raster at the die origin, 1.2 um stripes).
