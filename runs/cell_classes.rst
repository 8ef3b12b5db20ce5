Routed cells by class
=====================

The top grew from 13,021 synthesized cells to 22,747 routed ones in run T6,
and 2,073 of them were tie cells, one for each constant input of the SRAMs
(BIST inputs, ``A_DLY`` and ``B_DLY``). A tie cell can drive up to eight
pins within the cell fanout limit, so the top's global placement stage now
lets one tie serve up to eight pins of one value on one SRAM within 20 um
(record "Port-register branches of the top's clock tree", section Tie
cells). The counts below come from ``scripts/cell_classes.tcl`` on each
run's final database (``ODB=build/top/6_final.odb openroad -exit
scripts/cell_classes.tcl``). A buffer or delay cell that drives a clock net
counts as clock tree, a buffer with a name from synthesis as a synthesis
buffer, any other buffer as a repair buffer, and a delay cell on a signal
net as a hold cell.

.. list-table::
   :header-rows: 1

   * - Class
     - Tile, S3
     - Tile, S5
     - Top, T6
     - Top, T10
   * - logic
     - 19,169
     - 19,056
     - 9,566
     - 9,477
   * - flops
     - 3,821
     - 3,822
     - 3,243
     - 3,452
   * - clock gates
     - 238
     - 238
     - 212
     - 217
   * - clock tree
     - 1,324
     - 1,314
     - 1,646
     - 1,703
   * - synthesis buffers
     - 0
     - 0
     - 1,018
     - 988
   * - repair buffers
     - 4,069
     - 4,301
     - 3,267
     - 3,194
   * - hold cells
     - 126
     - 146
     - 981
     - 594
   * - ties
     - 1
     - 1
     - 2,073
     - 392
   * - antenna diodes
     - 9
     - 12
     - 741
     - 711
   * - placed logical cells
     - 28,757
     - 28,890
     - 22,747
     - 20,728

Fillers and the 13 macros are left out. The tile's repair buffers are
mostly the placement stage's (3,912 named ``place*`` in S5), which keep
every net within the fanout limit of 8 that the kit's Liberty sets. The
top's antenna diodes sit beside the tiles' inputs and beside the gates that
the tiles drive, because the tile's abstract has no antenna figures. The
hold cells fell with the clock skew between gated branches (record
"Port-register branches of the top's clock tree"), and the 217 clock gates
and 209 more flops of T10 come from the interpolator's new register stages
(record "Interpolator pipeline").

Not checked: whether each of the top's 988 synthesis buffers is needed. They
come from the mapping script's buffering and the repair kept them.
