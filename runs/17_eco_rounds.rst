=========================
Run 17: ECO in Rounds
=========================

1 Setup
=======

The ECO stage of commit 1d6fff1 on the routed database of run 11, as in
run 15, to try the ECO in rounds before a clean build reaches it. Each round
repairs on a fresh extraction of the routed wires, buffers an SRAM pin that
still misses, inserts delay cells at shift-mode port-path endpoints, and
routes only the changed nets. Rounds end when nothing inside the chip misses
and setup, hold and shift hold meet their margins, or after three.

2 Tool Output
=============

The round summaries of the log::

    ECO round 1: 62 electrical misses, setup 0.482, hold 0.061, shift hold -0.232 ns
    ECO round 1: 1 buffers at SRAM pins
    Shift mode: 3 delay cells at port-path endpoints
    ECO round 1: 225 cells new, resized or moved
    ECO round 2: 44 electrical misses, setup 0.486, hold 0.101, shift hold 0.101 ns
    ECO round 2: 11 cells new, resized or moved
    ECO round 3: 37 electrical misses, setup 0.431, hold 0.101, shift hold 0.101 ns
    ECO round 3: 3 cells new, resized or moved
    ECO round 3, routed and extracted: worst slack max 0.43, min 0.10;
                 no slew or capacitance miss inside the chip
    detailed route after antenna repair: 0 violations; 4247 s for the stage

The SRAM pins, as the extraction read them before each round:

============================== ========== ========== ==========
Pin                            Round 1    Round 2    Round 3
============================== ========== ========== ==========
hb_bank2 B_DOUT[5], cap        70 fF      met        met
rf_bank1 A_DIN[30], slew       --         0.81 ns    met
rf_bank1 A_DIN[31], slew       --         0.62 ns    0.66 ns
============================== ========== ========== ==========

3 Diagnosis
===========

- The rounds work, and shift hold reached its 0.10 ns margin with three
  delay cells on the ``ro_rst_n`` port paths, where run 15 ended at -0.011 ns
  at sign-off.
- The counts of 37 to 62 misses were the 18 output ports, whose 10 pF board
  load sign-off judges at the pads. They kept every round going. Commit
  b814784 leaves ports out of the count.
- Design repair resized the driver of A_DIN[31] on the old wire's
  parasitics and then read the pin as met, so no buffer was placed there in
  rounds 2 and 3. Commit 4c1e22e buffers every SRAM pin that the extraction
  reads as missing before design repair runs. Run 11's placement still had
  the far registers; the clean build places them at the pins (run 16).

4 Not Checked
=============

The seal ring and fill step was stopped, and sign-off was not run on this
database, since it is run 11's placement with the old RTL.
