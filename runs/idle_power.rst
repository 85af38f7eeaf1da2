Idle power
==========

The limit is idle standard-cell power (refresh only, lane clocks stopped) at
most 15% of full load. ``scripts/idle_power.tcl`` was run on the netlist of
the trial placement with the activity of the bench's workload run, at the
typical corner, with parasitics estimated from placement:

.. code-block:: text

   FIGURE idle_power_mw 7.414
   FIGURE load_power_mw 25.585
   FIGURE idle_power_pct 28.98

The gated clocks did not toggle in the idle window, so the five gates work.
The cost was the 2,676 flops left on the ungated core root: 1,507 in the
request queue (age matrix 496, pair flags 496, bank one-hot 256) and 443 in the
scheduler's bank machines.

The queue's age matrix, pair flags and bank one-hot, which change only when a
request is written into an entry, moved to the queue's gated clock, and the
banks' open rows to the formatter's gated clock. That left 1,259 flops on the
root, and a pre-layout estimate (typical corner, ideal clocks, no wires) went
from 37.0% to 29.3%. The target is still missed. The scheduler's timers and
command register, the core's timing copy, the counters and the write path's
pending-WR entries are the next candidates; a sixth gate for the scheduler is
the change under way.
