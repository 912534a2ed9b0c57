Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input and failed.
The bad inputs were made in scratch copies under ``build/`` and are not kept.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``scripts/check_floorplan.tcl``
     - a copy of the flow configuration with MAX_ROUTING_LAYER M8, and a placed
       database with B0 turned to R180
     - four FAIL lines, exit 1. It also exits 1 when an input file is missing
   * - ``flow/place_check.tcl``
     - a placed database before supplies were connected after placement
     - 32,026 supply pins on no net, exit 1
   * - ``model/check_schedule.py``
     - ``--bits-short 1``, a schedule one bit short
     - exit 1, 426 failing cases, the first at M = 1 with a stage 2 peak of
       140,691
   * - ``model/check_schedule.py``
     - ``--table-offset 16``, every cosine of the table off by 16
     - exit 1, an error of 38.8 LSB against a bound of 13.6 LSB at M = 270
   * - ``model/test_model.py``
     - six altered copies of the model (product wrapped to 16 bits, rounding
       half down, rule 4 removed, twiddle fold swapped, odd pi/2-BPSK sign,
       magnitudes floored)
     - each caught by at least one test
   * - testbench
     - a flipped bit in an expected echo word, a missing vector folder, an
       unknown test name, a short run watchdog, and planted RTL faults (APB
       decode open to another slave's transfer, request not cleared by the
       APB reset)
     - BENCH FAIL or a watchdog at the expected place in each case
   * - ``scripts/ci.sh``
     - a failing step
     - the tally counts it, names it and exits 1

The unconstrained endpoint and the constraint that matches nothing are left to
``signoff run --early``, which failed on an early ``set_false_path -from
scan_in`` that matched no path once scan_en was held at 0.
