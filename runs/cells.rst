Cells as placed, by class
=========================

``make cell-classes`` (``scripts/cell_classes.tcl``) counts every cell of the
routed block but fill. Logic without a name of its own is counted to the unit
of the first named cell in its fan-out, hold buffers to the kind of endpoint at
the end of their chain. Sign-off's cell count is the total less the SRAM
macros, taps and end caps. R2 is the block signed off before the clock and hold
changes of the floorplan chapter, R3 the present one (its layout equals that of
run T1, whose database gave the table; R3 rebuilt it from the same inputs).

.. list-table::
   :header-rows: 1

   * - class
     - R2
     - R3
     - R7, before the ECO
     - R9, release 1.1 development run
     - R10b, release 1.1
   * - logic (synthesized gates, clock gates, synchronizers)
     - 47,175
     - 47,175
     - 47,409
     - 42,780
     - 42,934
   * - registers (scan flops)
     - 6,224
     - 6,224
     - 6,224
     - 6,224
     - 6,224
   * - tie cells
     - 12
     - 12
     - 12
     - 12
     - 12
   * - lockup latch
     - 1
     - 1
     - 1
     - 1
     - 1
   * - scan_en tree
     - (in repair)
     - (in repair)
     - 89
     - 87
     - 91
   * - port buffers (inputs, outputs, scan ports)
     - 617
     - 617
     - 617
     - 616
     - 616
   * - slew, capacitance and fanout repair
     - 3,687
     - 3,695
     - 2,992
     - 3,330
     - 3,043
   * - setup repair
     - 275
     - 323
     - 169
     - 310
     - 242
   * - clock tree: buffers / balancing delay buffers / balancing loads
     - 311 / 113 / 141
     - 313 / 346 / 155
     - 307 / 346 / 112
     - 478 / 575 / 230
     - 484 / 723 / 212
   * - hold buffers: register data inputs / scan inputs / SRAM inputs / crossings
     - 4,686 / 2,658 / 451 / 71
     - 1,549 / 1,420 / 96 / 31
     - 1,125 / 104 / 2 / 0
     - 2,161 / 717 / 14 / 51
     - 2,153 / 823 / 15 / 45
   * - standard cells, sign-off's count
     - 66,422
     - 61,957
     - 59,509
     - 57,586
     - 57,618
   * - taps and end caps
     - 8,018
     - 8,018
     - 8,018
     - 8,018
     - 8,018

R7 is a development run of release 1.1 whose ECO stage stopped
(``runs/recovery.rst``), so its column counts the routed block before the ECO,
whose hold session had added or resized 308 cells when its route stopped. Its logic includes the seven macro clock
gates, and its scan_en buffers are the planned tree of the stitching, where
R2 and R3 count the placer's 144 among the repair buffers.

R9 is the development run of the present flow, counted on its final block after
the ECO stage. Its logic includes the 44 register clock gates from synthesis and
the seven macro clock gates (synthesis gives 53,373 cells), and its hold buffers
include the ECO stage's 1,076 (112 delay cells split off critical nets ahead of
scan inputs, 952 shift-mode and 12 functional hold buffers, at 15 ps margins).

R10b is the release run of 1.1 (``runs/signoff.rst``), counted the same way.
Sign-off counts 53,546 synthesized cells. Its ECO stage added or resized
1,198 cells: 23 resized for setup, one slew repair buffer on the routed
parasitics, 76 delay cells split off critical nets ahead of scan inputs, 1,092
shift-mode and 7 functional hold buffers.

Synthesis gives 58,492 cells, of which 5,090 are buffers that the floorplan
stage removes, so 53,411 logic cells, registers and ties enter placement. The
flow adds 8,546 more in R3 (13.8% of the placed count), against 13,011 in R2.

Logic by unit, in R3: removal lanes 16,794, butterflies 11,197, twiddle
multiply 3,818, sequencer 3,285, pass control 2,529, mapper 2,172, channel
store 1,410, schedule 1,292, twiddle table 1,206, unload 942, grid input 609,
APB registers 442, DFT ports 588, echo output 280, core registers 255, load
104, the rest 115 (SRAM wrappers, resets), and 137 cells that drive an
output port directly (the inverters after the flops' inverted outputs). The scan
flops split the same way (butterflies 1,268, lanes 948, channel store 805,
pass control 588, sequencer 452, mapper 400, grid input 295, the rest 1,468).

Causes
------

Hold buffers were the class larger than their cause. The platform bars every
cell with ``xp`` in its name, the delay cells HB1xp67 to HB4xp67 among them, so
R2 repaired hold with BUFx2 alone, in 3,566 chains of up to eight. Freed for
the hold repair after the tree and in the ECO stage, HB4xp67 takes the place of
two to three BUFx2. With them the hold buffers fell from 7,866 to 3,096. The
clock tree grew by 249 cells, mostly delay buffers of the narrower balance
window (45 ps in place of 60 ps), which brings the mean arrival toward the
port registers. What remains is the
50 ps hold of the SRAM inputs, the port registers, which take inputs with a
minimum delay of 0 from the mean clock arrival, and the direct Q to SI paths of
the scan chains between flops on different leaves.

The slew, capacitance and fanout repair adds one or two buffers on about 2,540
nets that run across the 270 um die, and a tree of 142 on scan_en, which
reaches every scan flop. No single net explains a large share of it.

Setup repair adds 323 buffers and swaps thresholds.
The clock tree has 814 cells, 346 of them delay buffers that balance the early
leaves to within 45 ps of the latest.

The specification now plans about 62,000 standard cells as placed, from these
figures. The requirement's 52,000 did not foresee the exact radix-3 and
radix-5 constant products and the three-product twiddle multiply
(``runs/sizing.rst``), nor scan and repair at this clock.
