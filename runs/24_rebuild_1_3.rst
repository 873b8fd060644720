==================================================
Run 24: Release 1.3 Rebuilt, Top-Layer Row Retried
==================================================

1 Purpose
=========

The build folder was empty, so release 1.3's layout was rebuilt from the
committed files, and sign-off's top-layer row, whose reason starts with
``tool:``, was tried again on it.

2 Commands
==========

On commit c6da2ee, with ``build`` a fresh folder::

    make flow-rev2 FLOW_CORES=6
    signoff run signoff/kivu_tdc.toml -j 8 --only routing --out build/signoff/toolrow -v
    make check-layers CHECK_RESULTS=build/flow/results/ihp-sg13g2/kivu_tdc/rev2

``make flow-rev2`` took 1 h 42 min: ``make base`` rebuilt release 1.2 from
commit 0b54bb0 at 6 threads, then the revision-2 patch, the final report and
the merged layout ran.

3 Results
=========

The databases equal those of runs 22 and 23, SHA-1 prefix for prefix:

================================== ========== ==========
Database                           Run 24     Runs 22, 23
================================== ========== ==========
Base ``3_place.odb``               101a82f4   101a82f4
Base ``4_1_cts.odb``               bd53a5f9   bd53a5f9
Base ``5_route.odb``               082f05db   082f05db
Base ``6_1_fill.odb``              144931a7   144931a7
Revision 2 ``6_1_fill.odb``        17b9ca63   17b9ca63
================================== ========== ==========

Sign-off's routing group (signoff 1.6d, excerpt)::

    OPEN  routing      5 of 6 items passed, 209 s
            pass opens: 0 of 33709 signal nets open
            pass rules: 0 violations
            pass shorts: 0 shorts
            fail top_layer: 56 nets above Metal5: core_clk on TopMetal2 at
              2065.000 2455.000 um, core_rst_n on TopMetal2 at 490.000
              2455.000 um, hit_in[0] on TopMetal2 at 105.000 1684.000 um, ...
            pass top_supply_layer: 0 nets above TopMetal2
    figures: wire_length_um=2.1217e+06 vias=2.6046e+05 router_violations=0

The row still counts the 56 bond-pad ports of the padded chip, so it stays
open with its ``tool:`` reason. The project's layer check stands in::

    layers: 33709 signal and clock nets, 822918 wire and via shapes read
    layers: PASS, no signal or clock wire or via above Metal5

4 Decision
==========

The layout of record stays release 1.3 (run 23); this run equals it. The
top-layer row stays in the pending list, its reason now naming this run.
The other groups of sign-off were not run again.
