First routed design and whole sign-off
======================================

Commit bf068ba, 36 entries. The flow took the 29,232-cell netlist from the
floorplan to GDS in about four minutes on eight threads: placement 68 s,
clock tree 39 s, global route 17 s, detailed route 18 s. Global routing
had no overflow and the router left no violations. The whole sign-off run
on this database took 13 minutes.

.. image:: r1_final.png
   :width: 600

What the sign-off run said (excerpt)::

    PASS  placement    4 of 4 items passed
    PASS  crossings    6 of 6 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 24 pins over; worst g_slice[9].u_slice.stage6_read_q$_SDFF_PP0_/CLK 0.4767 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed
            fail pulse_width/func/SS: -0.005502 ns (at least 0), g_slice[9].u_slice.stage6_read_q$_SDFF_PP0_/CLK
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    FAIL  gatesim      10 of 20 items passed
            fail final/test=workload: fails from seed3: BENCH FAIL: req_hold high with no commit open (14.080 ns, core cycle 16, ring cycle 3)
    FAIL  mutants      1 of 2 items passed
            fail all: 73.333 % (at least 85), 22 of 30 caught
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 305.81 ps (at most 60), g_slice[9].u_slice.stage6_read_q$_SDFF_PP0_/CLK; 129 of 11532 pins over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.8444 % (at most 3), 26.9 mV at g_slice[10].u_slice.u_sram_left.u_macro (184.616, 75.6)
            fail drop/VSS: 3.4576 % (at most 3), 24.2 mV at g_slice[10].u_slice.u_sram_left.u_macro (184.616, 75.216)

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow report
     - Sign-off
   * - Setup WNS at SS
     - +16.5 ps
     - +30.4 ps
   * - Hold WNS at FF
     - +6.0 ps
     - +4.7 ps
   * - Cells placed
     - 35,806
     - 36,056
   * - Utilization
     - 50.3%
     - 51.0%
   * - Power at TT (bench workload)
     - not run
     - 143.5 mW, of which 135.8 mW in the macros
   * - Static IR drop
     - not run
     - 3.84% VDD, 3.46% VSS

Causes and what followed:

- The clock slew and pulse-width misses share one cause. After the tree
  was built, the macros' clock pins were hung on the register tree, and in
  slice 9 that put both macros on a leaf driven by a BUFx2 together with
  four flops. Leaf nets that gain macro clock pins are to be resized or
  rebuffered after the move.
- The gate-level failure comes from a random start state: the ring
  domain's commit request flop is reset only after the ring reset has
  crossed its own synchronizer (four ring cycles), and the core came out
  of reset first and took the random request as a commit. The
  specification now requires both resets at power-up until the ring reset
  has been applied, and the bench applies them so.
- Four mutants too many survived, in the root encoder's tie logic, the
  slice's length-to-mask constant and one root entry's length bit; the
  bench's root and select runs need sharper cases there.
- The IR drop is highest over the third column's macros, farthest from
  the M9 pins, so the grid above them is to be strengthened.

Not run in this pass: the project's own checks were run on this design
separately (all four passed), and the hand-off views were written but not
read back at a higher level.
