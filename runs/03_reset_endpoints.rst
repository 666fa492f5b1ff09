Reset inputs as unconstrained endpoints
=======================================

With ``rst_n`` and ``presetn`` bounded only by ``set_max_delay`` from the ports,
OpenSTA still counted the first stage of each reset synchronizer as an
unconstrained endpoint:

.. code-block:: text

   flow_checks: Warning: There are 2 unconstrained endpoints.
   flow_checks:   u_reset_sync_apb.stage1$_DFF_P_/D
   flow_checks:   u_reset_sync_core.stage1$_DFF_P_/D

``report_checks -from rst_n`` showed the path with the 1,111 ps bound as its
required time, so the bound itself was applied. OpenSTA counts an endpoint as
constrained only when the path's start has a clock. Three variants were tried
in a scratch session on the placed placeholder design:

.. list-table::
   :header-rows: 1

   * - reset constraint
     - unconstrained endpoints
   * - ``set_max_delay -ignore_clock_latency -from`` the port
     - 2
   * - the same, ``-to`` every register data pin
     - 2
   * - an input delay of 0 on the synchronizer's own clock, and the bound
     - 0

Both mode files now give each reset an input delay of 0 on the clock of its own
synchronizer, at the mean clock arrival, and keep the 1,111 ps bound and the
false hold path.
