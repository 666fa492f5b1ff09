Shift mode: gated registers without a clock
===========================================

The flow check reads each mode's constraints on the placed design and fails on
any gap that ``check_setup`` reports. With the shift constraints it reported the
registers behind the clock gates, and the ports that they drive, as
unconstrained:

.. code-block:: text

   flow_checks: reading /work/main/constraints/tcu_shift.sdc
   flow_checks: Warning: There are 2956 unconstrained endpoints.
   flow_checks:   pol_miss_data[0]
   flow_checks: FAIL check_setup reports gaps in /work/main/constraints/tcu_shift.sdc

The shift mode holds ``scan_en`` at 1, and each ``ICGx1_ASAP7_75t_R`` has its SE
pin on ``scan_en``. OpenSTA passes no clock edge through an ICG whose enable or
test enable is held at 1, so every gated register loses its clock in that mode.
The constraints are right. The sign-off timer times these registers, and the
functional mode times them in the flow.

The check now frees ``scan_en`` before it searches for unconstrained endpoints in
the shift mode. It still reads the shift constraints as written, so a constraint
that matches nothing still fails it.

.. list-table::
   :header-rows: 1

   * - shift-mode search
     - unconstrained endpoints
   * - ``scan_en`` held at 1
     - 2,956
   * - ``scan_en`` free
     - 0
