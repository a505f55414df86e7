Run 14: release 1.2 signed off beside the earlier layouts
=========================================================

``make -k signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout at commit
``7badb8b`` with build/ empty, on 15 cores, in 120 minutes. It rebuilt the
frozen design, release 1.0, release 1.1 and release 1.2, ran the project's
checks on each and then the whole sign-off, each on its own kit:

.. code-block:: text

   SIGNOFF PASS genoa_lre: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS genoa_lre_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS genoa_lre_spares: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS genoa_lre_metal: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check does not apply in a clone outside the project's workspace.
The figures of the first three layouts equal those of run 12.

Release 1.2 stages
------------------

The rebuilt release 1.1 matched its fingerprint (472,876 components, 126,025
base-layer shapes). The map stage found the change's objects by query and
took 10 spares; the other stages logged:

.. code-block:: text

   connection table: 46 connections checked against the database
   connected 46 pins, 10 patch nets
   fill shapes removed from met1 to met4: 836947, left on met5: 92800
   changed nets 32, old wires removed from 19
   router violations 0, antenna violations 0
   antenna repairs by spare diode: 0, antenna violations left: 0
   no timing miss; no spare buffer or layer change needed
   fill shapes: 836791 on met1 to met4, 92800 on met5 as released

The longest patch net is ``eco12_status_matching`` (about 123 um routed),
from the ``mux2_2`` of group 053 to the STATUS read gate. The least slack
through a patch net is the hold of the request register, +0.419 ns at ff.

Errata checks on release 1.1
----------------------------

``make errata-bench`` ran the release 1.2 testbench on the released RTL. It
failed in ``reset_bus`` (eight cut settings) and ``overrun`` (two frames),
and in no other run:

.. code-block:: text

   hresetn cut a core read at clk 125.0 ns: the transfers after 17 of 58 pulses went wrong
   hresetn cut a core write at clk 125.0 ns: the transfers after 16 of 70 pulses went wrong
   hresetn cut a core read at clk 100.0 ns: the transfers after 13 of 48 pulses went wrong
   hresetn cut a core write at clk 100.0 ns: the transfers after 6 of 56 pulses went wrong
   hresetn cut a core read at clk 50.0 ns: the transfers after 2 of 26 pulses went wrong
   hresetn cut a core write at clk 50.0 ns: the transfers after 2 of 32 pulses went wrong
   core read at clk 12.5 ns with one period stretched 16 times: the transfers after 1 of 16 pulses went wrong
   core write at clk 12.5 ns with one period stretched 16 times: the transfers after 1 of 16 pulses went wrong
   case overrun frame 1 (sent as 7) has no keypoints, yet STATUS.matching is set in the read sampled 19 core cycles after its end
   case overrun frame 1 (sent as 8) has no keypoints, yet STATUS.matching is set in the read sampled 20 core cycles after its end

``make errata-proof`` gave a failed proof on the released RTL and a proof on
the copy for both errata, and the free-clock ``core_error`` proof held on the
copy and failed on its faulty variant:

.. code-block:: text

   stale_response: stale_response_proof.own_response (harness.sv:210.7-210.36) fails at step 59
   stale_response: PASS
   status_matching: FAIL
   status_matching: PASS
   core_error_free_clocks: PASS
   core_error_free_clocks_fault with the fault: FAIL

Release 1.2 checks
------------------

.. code-block:: text

   source digest: PASS, 53 files of rtl, tb, model, constraints as released
   regions: PASS (release 1.1 against its reference; release 1.2 against it)
   regions: 57 layers compared, 11 differ (34/28 41/28 51/28 67/44 68/20 68/44 69/20 69/44 70/20 70/44 71/20), 0 outside the allowed masks
   compare the via copy    exit 0, layers none: as expected
   compare the li1 copy    exit 1, layers 67/20: as expected
   metal spares: 472876 cells against 472876 in the start, 46 tabled connections, used spares and2_2 1, inv_2 2, mux2_2 2, nand2_2 1, nor2_2 2, o21ai_2 1, or2_2 1
   scan         pass  lengths 753 to 753 (0.00% apart, at most 2%)
   scan         pass  6264 flops of any master, 240 unused spares left out, 0 not scan flops
   scan shift: PASS: 8 chains of 753 to 753 flops, 4 lockup latches, 7818 cycles
   xprop: PASS
   insertion delay 3.846 ns at spare_g081_sdfrtp_1_0/CLK (limit 4.0)
   skew            0.469 ns (limit 0.7)

After this run the changed-layer step of ``make metal-checks`` was made to
fail on the compare's own exit code; it wrote through a pipe, which would
have hidden a failure. Its output in this run reads PASS.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off of run 14)
     - release 1.1
     - release 1.2
   * - setup at ss, func and shift (ns)
     - +0.539, +7.162
     - +0.539, +7.162
   * - hold at ff, func and shift (ns)
     - +0.097, +0.097
     - +0.097, +0.097
   * - setup and hold at tt, func (ns)
     - +3.949, +0.217
     - +3.950, +0.217
   * - insertion delay, skew at ss (project's report, ns)
     - 3.846, 0.469
     - 3.846, 0.469
   * - worst clock slew at tt (ps)
     - 146.9 at ``spare_g058_sdfrtp_1_0/CLK``
     - 146.9, the same pin
   * - IR drop VDD, VSS
     - 0.384%, 0.386%
     - 0.384%, 0.386%
   * - power, workload at tt
     - 116.34 mW
     - 116.34 mW
   * - wire length, vias
     - 2,167,392 um, 289,350
     - 2,168,725 um, 289,449
   * - cells added, removed, resized, moved
     - 2,040, 0, 0, 0 (against release 1.0)
     - 0, 0, 0, 0 (33 nets rerouted)
   * - coverage, lines and branches
     - 99.21%, 98.83%
     - 99.21% (1,258 of 1,268), 98.84% (511 of 517)
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - bench simulation time (the command's ``rtl_simulation_s``)
     - 18.3 s
     - 16.6 s, with the two errata checks, under the 40 s limit
   * - DRC, LVS, router, antennas
     - 0, 0 opens and shorts (472,876 instances), 0, 0
     - the same

The ``frozen`` item for li1 passed with the 23 reconnected nets under
``except`` (run 13), and ``listed`` found every excepted name in use.
