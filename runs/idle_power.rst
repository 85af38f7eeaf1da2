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
from 37.0% to 29.3%. The target was still missed. On the routed layout of commit ``2dcfe7d``, with
extracted parasitics, the script read:

.. code-block:: text

   FIGURE idle_power_mw 9.744
   FIGURE load_power_mw 31.604
   FIGURE idle_power_pct 30.83
   IDLE POWER FAIL (1)

A sixth gate now clocks the scheduler (bank machines, bound timers, the
request in progress and the command register) together with the core's timing
copy, the counters and the formatter's issue registers, and the write and read
paths' rarely changing registers moved to their own gates. That left 473 flops
on the root.

.. list-table:: Pre-layout estimate, typical corner, ideal clocks
   :header-rows: 1

   * - Step
     - Idle (mW)
     - Load (mW)
     - Idle / load
     - Flops on the root
   * - Queue flags gated
     - 5.182
     - 17.689
     - 29.30%
     - 1,259
   * - Sixth gate
     - 4.105
     - 17.732
     - 23.15%
     - 956
   * - Register block, formatter, write and read registers moved
     - 2.340
     - 17.539
     - 13.34%
     - 473

The flow was rerun on this RTL (commit ``9f3bfb9``) and the script read on
the routed layout:

.. code-block:: text

   FIGURE idle_power_mw 5.677
   FIGURE load_power_mw 32.400
   FIGURE idle_power_pct 17.52
   IDLE POWER FAIL (1)

The layout adds the clock tree's root, which never stops, and the wires, so
the routed figure stays above the estimate. The target is still open; the
queue's entry flags (about 160 flops on the root, about 0.5 mW) are the next
candidates.

Seventh gate
------------

The routed layout of the sixth gate left 5.677 mW in the idle window, and a
breakdown by instance showed where: 2.52 mW in the clock network, of which the
root tree that never stops (76 buffers, 22 mm of wire) took most, and 1.75 mW
in the clock pins of the 473 root flops, at about 3.7 uW each. The queue's
entry flags and count (162 flops) change only while the queue holds or takes a
request, so a seventh gate now clocks them, opened by a register that is set
when a request is accepted, is in the input register or any entry is valid.
An empty queue keeps its flags as they are, and the stale row-hit and data
flags of free entries are written again with each new entry.

Later runs added the turnaround rule and an eighth, always-open gate for the
312 registers that run in every cycle. That gate moves the root's own tree
behind a gate but does not stop it, and the idle figure stayed level.

.. list-table:: Routed layouts, typical corner, extracted parasitics
   :header-rows: 1

   * - Run
     - Idle (mW)
     - Load (mW)
     - Idle / load
   * - ``9f3bfb9``, sixth gate
     - 5.677
     - 32.400
     - 17.52%
   * - 35_gate7
     - 4.565
     - 32.525
     - 14.04%
   * - 39_turn
     - 4.412
     - 34.223
     - 12.89%
   * - release ``68c709e``
     - 4.472
     - 35.027
     - 12.77%
   * - release 1.0, ``512da17`` (queue depth 24)
     - 4.242
     - 33.049
     - 12.84%
   * - release 1.1, ``8371c49`` (error capture and spares)
     - 4.286
     - 33.815
     - 12.67%

In the idle window of release 1.0 the clock network takes 2.12 mW, the
sequential cells 1.64 mW and the rest 0.48 mW:

.. code-block:: text

   window   sequential combinational        clock standard cells     macros
   idle          1.643        0.477        2.122          4.242      0.057
   load         15.485        6.425       11.139         33.049     12.316
   FIGURE idle_power_pct 12.84
   IDLE POWER PASS

Release 1.1 adds 0.044 mW in the idle window, 0.027 of it on the clock
network: the capture's fields and address queue sit behind the host return's
gate, which is closed when idle, and only ``VALID``, ``OVERFLOW`` and the
leaf buffer of the free clock run. The full-load power rises by 0.77 mW, so
the ratio falls to 12.67%:

.. code-block:: text

   window   sequential combinational        clock standard cells     macros
   idle          1.651        0.486        2.149          4.286      0.057
   load         15.848        6.533       11.435         33.815     12.380
   FIGURE idle_power_pct 12.67
   IDLE POWER PASS
