RTL faults found by the bench and the reviews
=============================================

The testbench, written from the specification alone, found these faults in
the first RTL. Each was fixed at its cause and the run that showed it passes
now.

* An APB setup phase in the two cycles while the APB reset synchronizer was
  releasing was missed, and its access phase then waited for
  ``apb_pready`` forever (``test=reset_traffic``: release at 119,494.7 ns,
  setup at 119,523.3 ns, no ``apb_pready`` for 2,000 cycles). A transfer now
  starts on ``apb_psel`` alone. A directed sweep of the access start over
  cycles 0 to 8 after each reset, at nine clock-phase pairs, failed 9 of 9 on
  the old RTL and passes 9 of 9 now.
* From a random start state (``sim-reset-random``), reset nets that start low
  had no falling edge, so flops behind a closed clock gate and lane flops with a
  stopped clock kept random values, and data outputs were non-zero while their
  valid was 0. The write and host gates now run during reset and the lane
  clears pulse once at the start of the start-up count. 30 of 30 seeds pass.
* ``t_ras`` written as 0 was stored as 1, below the minimum of 2 that the
  ordering model showed is needed (``test=reset``).

The bench itself wrote 0 into ``FAULT.ADDR_BIT`` when it meant to write all
ones, and expected 0xF back; the check was corrected.

The ordering model found that the oldest entry could be starved by younger
precharges of the row it had just opened. The specification now forbids that;
the RTL's rule that a younger entry may precharge a bank only when no ready
entry hits its open row already covered it.
