.. -----------------------------------------------------------------------------
.. integration.rst    notes for the NPU top-level owner
.. -----------------------------------------------------------------------------

=============================
Bremen-CVF integration notes
=============================

Bremen-CVF is handed to the NPU top as a hard block, level ``cvf``, with the
views below. The NPU carries two copies, one per camera, each placed between
the correlation-volume builder to the north and the flow-update unit to the
south.

1. Views
========

``make handoff`` writes the views into ``build/cvf/handoff/``.

=====================  ===================================================
File                   Content
=====================  ===================================================
``cvf.gds``            layout, merged with the standard cells
``cvf.lef``            abstract: outline, pins, obstructions on M1 to M7
``cvf_SS.lib``         timing view at SS, 0.63 V, 100 C (ps, fF)
``cvf_FF.lib``         timing view at FF
``cvf.v``              routed netlist with scan chains
``cvf.SS.spef``        parasitics at SS (maximum RC)
``cvf.FF.spef``        parasitics at FF (minimum RC)
``cvf.sdc``            constraints of mode func as the block was signed off
=====================  ===================================================

Each timing view is written in a session with only its own corner loaded and
from constraints without a driving cell, so that the fast view carries the
fast clock-to-output and no port driver is counted twice.

2. Outline and pins
===================

The die is four times as long as tall, with the core 312 rows (84.24 um)
high, which an upright displacement bank sets. Pins sit on the edges as
follows, on M4 (north and south) and M5 (west).

=======  ====================================================================
Edge     Pins
=======  ====================================================================
north    ``vol_valid``, ``vol_data[127:0]``, ``vol_start``, ``vol_last``,
         ``vol_ready``, over the stream loader
south    ``res_valid``, ``res_data[31:0]``, ``res_keep[3:0]``, ``res_start``,
         ``res_last``, ``res_ready``, over the output packer
west     ``clk``, ``rst_n``, ``pclk``, ``presetn``, APB, ``scan_en``,
         ``scan_in[7:0]``, ``scan_out[7:0]``
=======  ====================================================================

The volume and result streams are timed at the block's pins with the
budgets of the interface specification (337 ps and 379 ps at 841.75 ps),
counted from the mean clock arrival at the block's registers. The neighbours
abut the block, so the top adds no wire between them beyond what the
budgets leave.

3. Power
========

The block's supply pins are its M7 straps (VDD and VSS). M8 and M9 belong to
the top, whose M8 straps are expected to cross the block's M7 straps and
drop vias onto them. Sign-off of the block's static IR drop assumed feed
points where such M8 straps cross the M7 straps, at the pitch given in
``signoff/cvf.toml`` under [power], and the macro powers of the
specification (2.0 mW per fakeram_256x64, 3.5 mW per fakeram_256x128). The
requirement of 3% per rail is shared with the top, since the drops add. The
top must not route signals on M1 to M7 over the block.

4. Clocks, resets and modes
===========================

``clk`` (1.188 GHz) and ``pclk`` (100 MHz) are asynchronous. The block
synchronizes both resets itself; ``rst_n`` and ``presetn`` may be asserted
at any time and must last at least four cycles of their clock. Mode shift
runs both clocks at 10 ns with ``scan_en`` = 1; eight chains, the pclk chain
on ``scan_in[7]`` to ``scan_out[7]``.

5. Assumptions about the SRAM macros
====================================

The fakeram views are typical only; their timing carries a 10% derate in
the constraints, and figures that rest on them are estimates. The design
lets a stalled pipeline read the SRAM output again in later cycles, so it
relies on the macro holding ``rd_out`` while ``ce_in`` is low, as the
project's simulation models do. A replacement macro must do the same, or
the stall path must be changed.
