Partition checks on the first placements
========================================

These runs took the partition through global placement on RTL that was still
being written, to bring up the flow and its checks. Two of the checks found faults
of the flow itself.

Supplies of placement buffers
-----------------------------

The check of the globally placed database stopped on the buffers that timing-driven
placement and port buffering had added::

   check_placed: FAIL supply pin place4107/VDD is not on a POWER net
   check_placed: FAIL supply pin place4107/VSS is not on a GROUND net
   ...
   check_placed: FAIL supply net VDD: PSM-0069

ORFS connects supply pins only when the grid is built and again in its final
report, so every cell added in between has floating supply pins in the stage
databases. The flow now runs ``global_connect`` after global placement and after
resizing, and the grid check uses ``check_power_grid -floorplanning``, which judges
the fixed instances (macros and taps) against the grid before the cells are legal.

Registers behind clock gates in shift mode
------------------------------------------

``make ci-flow`` passed the flow and functional constraints and failed the shift
mode::

   Warning: There are 1056 unconstrained endpoints.
   check_placed: FAIL check_setup reports unconstrained or unclocked logic

The 1,056 endpoints were the SI pins of the fill and merge entries, which sit
behind the four ICGs of the buffer. OpenSTA propagates no clock edge through an
ICG whose SE is held at 1, and shift mode holds test_mode at 1. The shift
constraints now put a copy of clk_core (``clk_core_gated``, with the same
uncertainty) on every ICG output, and the shift mode passes.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - supply pins off their net at global placement
     - every cell added by placement
     - none
   * - unconstrained endpoints in shift mode
     - 1,056
     - none
