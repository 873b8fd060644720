=====================================
Run 16: Interface Registers at Pins
=====================================

1 Setup
=======

The flow from synthesis to global route at commit 5d43d55 (with the bracket
fix of 1d6fff1 in ``flow/macro_antenna.tcl``), 6 threads. Two changes were
judged here: ``flow/macro_registers.tcl`` holds every register joined to
exactly one SRAM pin just outside the macro's halo for global placement, and
``flow/macro_antenna.tcl`` puts a diode on every SRAM input and on every gate
that an SRAM output drives, as it did for the interpolator alone. The die is
now fixed at 2,465 x 2,560 um.

2 Tool Output
=============

Global placement and the diodes::

    Macro registers: hb_bank0..3  32 registers each (B_DOUT)
    Macro registers: rf_bank0..1  114 registers each (A_DIN, addresses, enables, read data)
    Macro registers: 356 in all
    Macro antennas: 1040 diodes at 7 macros

The distances from each SRAM data pin to its register (or to the cell that
drives the pin) after detailed placement, worst and mean in um, against the
same query on run 11's placement, under the layout of run 15:

======================== ============ ============
Pins                     Run 11       Run 16
======================== ============ ============
hb_bank0 B_DOUT          271 / 101    74 / 53
hb_bank2 B_DOUT          296 / 110    51 / 49
rf_bank0 A_DIN           269 / 138    68 / 56
rf_bank1 A_DIN           486 / 368    78 / 61
rf_bank1 B_ADDR          157 / 132    91 / 63
======================== ============ ============

Timing as the flow reads it, at the slow corner, against run 13 (the clean
make of the same stages without the two changes):

======================================== ========== ==========
Stage                                    Run 13     Run 16
======================================== ========== ==========
After the tree and its repair, setup     +0.49      +0.45
After the tree and its repair, hold      +0.13      +0.15
Global route, setup                      +0.10      +0.10
Global route, functional hold            +0.12      +0.15
Global route, shift hold after repair    -0.36      -0.17
Global route overflow                    0          0
======================================== ========== ==========

3 Diagnosis
===========

- The read registers of the hit buffer and the FIFO's write registers now
  sit within 78 um of their pins, where run 15 left 76.3 fF on B_DOUT[5] and
  0.895 ns on A_DIN[30]. Setup at global route is unchanged, so the search
  logic followed the registers.
- The shift-mode port paths (``ro_rst_n`` to its reset synchronizers) get
  delay cells at their endpoints (9 here). The remaining -0.17 ns is left to
  the ECO stage, which repairs shift hold on extracted parasitics.
- Detailed placement moved one diode 423 um (the average move of all cells
  was 1.2 um). A far diode still protects its net, since it joins it on the
  lowest metal, but it lengthens the net.

4 Not Checked
=============

The run stopped at global route by design; routing, the ECO and sign-off of
these changes are in the clean ``make signoff`` run.
