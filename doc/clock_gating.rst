Root clock gating
=================

Root clock gating stops whole branches of the ``clk`` tree between swaths.
With leaf gates alone, only the flops behind them stop, while the trees above
those gates keep running. This document is the plan of root gating as it was
reviewed (Design review, section Clock gating review). The change is now in
the RTL, and the specification (sections Clock gating and Clock trees and
scan chains) is its reference. Since then, each root's single enable
register has been split into one term register for each region that its
terms come from, with the gate's enable the OR of those registers and the
hang-over counter, which gives the same enable in every cycle. The idle
figures below remain the plan's estimate; the measured ones are in the
specification's section Idle power and in the run record Root clock gates
in the RTL.

Gates
-----

The clock is gated at two levels. A root gate is placed at the head of each
large branch of the ``clk`` tree, and the leaf gates stay below it, grouped
by pipeline stage and register bank with their enables from the valid of
that stage. Both levels use ``sg13g2_slgcp_1`` behind the clock gate wrapper.
A closed root gate stops everything below it, including the branch's trunk
and lead buffers and, for a tile, the tile's own tree from its ``clk`` pin
down. Every flop of a tile therefore counts as gated when the share of gated
flops is counted across both levels.

Each root gate is an instance of ``rsmp_clock_root``, which contains the
gate, an enable register and a hang-over counter:

.. list-table::
   :header-rows: 1

   * - Register
     - Next state
     - While ``core_rst_n`` is low
   * - ``enable``
     - the OR of the branch's activity terms and ``count != 0``
     - 1
   * - ``count``
     - ``N`` while any term is high, otherwise one less until it reaches 0
     - ``N``

The gate passes the edge after the one at which a term was seen, and it
stays open for ``N`` cycles after the last term falls. The gate's test
enable is ``scan_en``.

Activity terms
--------------

A term must be high one cycle before the branch first samples the event that
it announces. Where the event is a register of another branch, the term is
taken from that register's D input, for example ``prm_offer[i]`` (the D input
of ``prm_valid[i]``, brought out of the interpolator for this purpose) or the
inputs of the lane stage in front of a feeder. A term counts only a transfer
that can take place. A valid that waits on a low ready, a held line item and
a count of held rows are not terms, because the branch that ends the wait has
a term of its own and announces the change. A branch that waits on its own
state needs no term, since nothing that it holds changes while it is stopped.

.. list-table::
   :header-rows: 1
   :widths: 18 16 50 8

   * - Branch
     - Gate instance
     - Activity terms (for tile or feeder ``i``)
     - ``N``
   * - tile ``i`` (its ``clk`` pin)
     - ``g_tile_root[i].u_root``
     - ``valid_3``, ``col_valid``, ``credit != COLUMN_ENTRIES`` and
       ``credit_in`` of feeder ``i``, ``prm_offer[i] & prm_ready[i]`` and
       ``prm_valid[i] & prm_ready[i]`` of the interpolator,
       ``coef_write_start``, ``coef_read_start``, ``coef_write`` and
       ``coef_read_busy`` of the register interface, and ``tile_valid``,
       ``pix_valid``, ``body_level != 0``, ``!tile_ready`` and a withheld
       permission in the history (``~&granted``) of lane ``i``
     - 12
   * - feeder ``i`` and its SRAM pair
     - ``g_feeder_root[i].u_root``
     - the beat and item valids into lane stage ``i`` and out of it,
       ``write_go``, ``read_go``, the SRAM enable registers, ``valid_1`` to
       ``valid_3``, ``col_valid``, ``beat_credit``, ``item_credit``,
       ``credit != COLUMN_ENTRIES``, ``credit_in``
     - 4
   * - reference intake after the skid, line items and lane pipeline
     - ``u_feed_root``
     - ``port_valid`` (the skid input), a pop of the skid, the beat credits at
       the intake, a line item taken or offered while ``line_ready`` is high,
       every beat and item valid and credit of the four stages, and every
       feeder's ``write_go`` and retire, which return a beat or item credit
     - 4
   * - offset framing, offset store and its SRAM
     - ``u_offsets_root``
     - ``ofs_valid & ofs_ready``, ``word_valid``, ``read_request``,
       ``read_pending``, ``release_rows != 0``, and every term of the
       interpolator, because the store grants a read in the cycle of the
       request
     - 4
   * - interpolator
     - ``u_interp_root``
     - its sequencer enable, ``read_request``, ``result_valid``, the valids of the four
       strip-edge stages (``edge_valid`` to ``floor_valid``), any
       ``prm_offer``, ``spread_clamped``, a change of ``rows_held``,
       ``prm_valid[i]`` while ``prm_ready[i]`` or tile ``i``'s root enable is
       high, and ``line_valid`` while ``line_ready`` or the feed root's enable
       is high
     - 4
   * - pixel lanes
     - ``u_lanes_root``
     - any tile root's enable register, and any lane's ``tile_valid``,
       ``pix_valid``, ``body_level != 0`` or withheld permission in the
       history (``~&granted``)
     - 4

Some logic stays on the trunk. The port registers of both input streams keep
their own leaf gates there, because ``ref_valid`` and ``ofs_valid`` arrive
with no earlier signal and a word can be offered in any cycle in which ready
is high. The reference skid entries and their write pointer stay on the trunk
too, so the feed root's port term is ``port_valid``, a trunk register, and no
term runs from a reference stream pin. The offset framing takes
``word_valid`` in the cycle after the port register, so its term
``ofs_valid & ofs_ready`` starts at the pins. The register interface stays on
the trunk as well, because its ``clk`` side must see the request toggle in any
cycle and its status registers take one-cycle pulses from the other branches.
Its flops stay behind their leaf gates.

Hang-over
---------

A tile's hang-over covers the work that the top cannot see after the last
term falls:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - credit home to the feeder (the tile's ``col_credit`` and the feeder's
       ``credit_in`` registers)
     - 2
   * - last issue after the last pop
     - 1
   * - issue to ``pix_valid``, where lane ``i`` sees the pixel as
       ``tile_valid``
     - 7
   * - enable register and the gate's latch
     - 2
   * - tile ``N``
     - 12

The same 12 cycles cover a pixel that waits for the permission. A withheld
permission holds the gate open, first as a low ``tile_ready`` and then for
the seven cycles in which it stays in the lane's history (``granted``). The
pixel issued on the next permission reaches the lane 8 cycles after that
permission (1 cycle to sample it, then 7 from the issue to the tile's
``pix_valid``), 2 cycles after the term's last cycle. They also cover the
tile's reset release (two synchronizer stages and the ``prm_ready``
register) and a parameter header, which the tile processes within 2 cycles
of taking it.

In the top's branches every register that carries work is itself a term.
``N = 4`` covers the registers that change once more after the last term
falls (the credit and ready registers, two stages) and the two cycles of the
enable path.

Rules that the enables keep
---------------------------

In normal operation the enables keep these rules:

- No column, parameter word or coefficient write reaches a tile pin, and no
  coefficient read-back is captured, in a cycle in which that tile's gate is
  closed. A credit returns only while ``credit != COLUMN_ENTRIES``, which
  keeps the feeder's gate open.
- A beat or line item reaches a feeder, and a beat or item credit reaches the
  lane stages, only on an edge that the receiving branch passes.
- A parameter word is taken on an edge at which both sides run. A word
  offered to a stopped tile whose ``prm_ready`` is high opens the tile's gate
  through ``prm_offer[i] & prm_ready[i]``. The ``prm_ready`` of a stopped
  tile is still correct, because nothing that it counts changes while the
  tile is stopped. A tile raises ``prm_ready`` only while it runs, and that
  holds the interpolator open through its term.
- A stopped tile's permission register may hold a stale ``pix_ready``. The
  tile never restarts with pixels left to issue and a stale high permission,
  because a low ``tile_ready`` is itself a term.
- A lane stops only once its last seven permissions were all granted, and
  its ``tile_ready`` stays high while it is stopped, so the history of
  permissions that it counts in flight is never stale.
- Between swaths every root gate closes. Once no transfer has taken place at
  any port (either input stream, any ``pix_valid`` bit, any AXI4-Lite valid)
  for 512 cycles, every root enable is low.

Reset and scan
--------------

A reset opens every root gate at once and needs no clock to do so. The gate
stays open while ``core_rst_n`` is low and for ``N`` cycles after it is
released, which is 2 cycles after ``rst_n`` rises. The tile's own
synchronizer releases 2 edges after ``rst_n`` rises, within that window.

In shift every root gate is open through its test enable, like the leaf
gates, so the enable registers and counters shift with the rest of the top's
``clk`` flops and no chain passes a closed gate. With ``test_mode`` high,
``core_rst_n`` comes from the bypassed synchronizer, that is from ``rst_n``
directly.

Tile clock
----------

With root gating the top stops the tile's ``clk`` between transfers, and the
tile holds its state while it is stopped. The tile's interface gains this
rule. ``clk`` must run in every cycle in which ``col_valid`` or
``coef_write`` is high, in which ``prm_valid`` and ``prm_ready`` are both
high, or in which a coefficient address is applied for read-back. It must
also run while any credit is outstanding, while ``pix_ready`` is low, while
``rst_n`` is asserted, and for 12 cycles after the last of these. It may stop
at any other time, including while ``prm_valid`` waits on a low
``prm_ready``, because the tile raises ``prm_ready`` only on an edge of
``clk``.

Timing of the enables
---------------------

Every term reaches its enable register from across the die in a full cycle
less the lead of the gate cluster over the registers that drive it. The
enable registers of ``rsmp_clock_root`` are reported as a path group of their
own in the top's timing for that reason. The offset term starts 4.7 ns into
the cycle at the west edge, so it has 8.70 - 4.70 - 0.26 = 3.74 ns less that
lead.

Clock tree and scan chains
--------------------------

At the top, the trunk runs from ``clk`` to the cluster of root gates, and
every other part of the tree is built below a root gate. Each tile's clock
pin is reached from its own root gate ahead of the top's mean register
arrival by the insertion delay of the tile's Liberty view, as now. The root
gates therefore sit at least that insertion delay ahead of the mean, and
their enable registers are clocked with them on the trunk.

One clock net runs from a branch's root gate to each SRAM site (the feeder's
gate for the feeder SRAMs, ``u_offsets_root`` for the offset store). The
SRAM's own buffer and the tree of that branch's registers split from it
within about 100 um of the SRAM. Only the SRAM's lead of about 1.0 ns is then
derated by OCV, and not the 1.5 to 3.1 mm of route from the gate cluster. The
SRAM and its registers see the same edges and keep the lead whether the gate
is open or closed.

The flops of the gate cluster (the enable registers and counters of every
``rsmp_clock_root``) are clocked at least a tile's insertion delay ahead of
the other ``clk`` flops. They are stitched last on their chain, just before
its ``scan_out`` pin, so that every shift path into them runs from a later
clock to an earlier one. The path group, the
SRAM clock nets and the chain order are rules for the constraints, the clock
tree step and the scan step, none of which applies them yet.

Idle power
----------

Idle power (clocks running, no valid input, as between swaths) must stay at
or below 15% of full-load standard-cell power at the slow corner. The
estimate rests on the instance power of run T6's final netlists at the
typical corner under the activity of the idle and workload runs, where the
leaf gates alone gave about 24.9 mW at idle against 93.60 mW at full load
(26.6%), 23.8 mW of it in the clock network:

.. list-table::
   :header-rows: 1

   * - Part of the idle power
     - Run T6 (mW)
     - With root gates
   * - the four tiles' trees, from their ``clk`` pins to the leaf gates
     - 15.07
     - stopped
   * - the top's clock cells that serve one or two branches (feeders, lanes,
       intake, offsets, interpolator), and their leaf gates
     - 4.27
     - stopped
   * - the top's trunk over three or more branches, with its delay chains
     - 3.70
     - rebuilt as a short trunk to the gate cluster
   * - register interface and reset synchronizer trees on ``clk`` and
       ``cfg_clk``
     - 0.70
     - unchanged
   * - ungated flops (212, most of them in the tiles)
     - 1.05
     - about 0.45 (the ungated top flops and the roots' registers)
   * - combinational logic and leakage
     - 0.07
     - unchanged

At idle no branch has a term high, so only the trunk to the gate cluster, the
register interface and the ungated flops run. This holds also when the next
swath's offsets arrive before its reference lines, because the parameter
words and line items that they leave waiting are not terms. Even if the new
trunk drew as much as the whole trunk of run T6 above three or more branches, idle would be
3.70 + 0.70 + 0.45 + 0.07 = 4.92 mW, or 5.3% of full load. A register access
adds only the leaf-gated register interface and, for a coefficient access,
the four tiles for about 15 cycles.

The estimate assumes that full-load power stays within 5% of run T6's,
because every root gate is open under load. It also assumes that the ratio
of idle to full-load power moves little between the typical and the slow
corner, since both are mostly clock and flop power. In run T6 the ratio was
26.6% at the typical corner and 26.2% at the slow one. The 5.3% is an
estimate until ``make check-idle-power`` runs on final netlists that contain
the root gates.

Event counts
------------

The event counts and the upper half of the register read data
(specification, Event counts) are clocked by leaf gates on the ``clk`` and
``cfg_clk`` trunks. No root gate serves them, and they add no enable term.

The counts are clocked by the status gate, whose enable holds every status
set term and the write to ``STATUS``. The gate is on the ``clk`` trunk with
the rest of the register interface, and it stays there, never below a root
gate, for the reasons that the specification gives. The read data is
clocked by the two response gates of the register read path.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Sinks
     - Of them for the event counts
   * - ``u_regif.u_control_regs.u_status_gate``
     - ``clk``
     - 27 (``STATUS`` and ``event_count``)
     - 24
   * - ``u_regif.u_request_crossing.u_response_gate``
     - ``clk``
     - 26 (the response toggle, 24 data bits and the error bit)
     - 12 (``response_rdata[23:12]``)
   * - ``u_regif.u_axi_slave.u_response_gate``
     - ``cfg_clk``
     - 25 (the error bit and 24 data bits)
     - 12 (``read_data[23:12]``)

The kit's cells have a fanout limit of 8, which binds clock nets as well, so
each of these gates needs at least four leaf nets below it. The leaf nets
below the bus interface's response gate clock port registers of
``cfg_clk``, so they must keep those registers within the port-register
spread around the mean arrival.

Release 1.2 had 3, 14 and 13 sinks on these gates. Release 1.3 added the 48
flops by a functional ECO on new leaf clock buffers below the three gates,
added no cell above a gate, and kept the clock tree of release 1.2, which
its frozen check confirmed with each new buffer listed as an exception.
