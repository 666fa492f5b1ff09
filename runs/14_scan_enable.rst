Scan enable timed in the shift mode
===================================

Up to run 17 both mode constraints held ``scan_en`` constant, at 0 in ``func``
and at 1 in ``shift``. No sign-off run therefore timed the path from the
``scan_en`` port to the SE pins of the 6,373 scan flops and the test enables of
the 51 clock gates. A slow scan-enable tree, or one that races the shift clock,
would have passed every check and failed on the tester at the change between
shift and capture.

The ``shift`` mode now times ``scan_en`` as data against the 10 ns shift clock,
with the specification's 4 ns input budget and a minimum outside delay of zero.
``func`` keeps its case analysis. The flow's own constraints already gave
``scan_en`` a minimum delay of zero against ``clk``, so hold repair in the flow
covered its paths, and the routed database needed no change.

First form
----------

The first form gave ``scan_en`` its budget against both clocks, and let the
crossing exceptions start at registers so that they would not cover it. Hold
then failed at every corner:

.. code-block:: text

   fail hold/shift/SS: -0.15534 ns (at least 0), scan_en to u_issue.buffer_check_q[1][47]$_DFFE_PP_/SE; 341 of 20064 endpoints miss
   fail hold/shift/FF: -0.10291 ns (at least 0), scan_en to u_resolve.rsp_tag_q[0][38]$_DFF_P_/SE; 493 of 20064 endpoints miss

Every failing path started at ``scan_en`` referred to ``pclk``, whose mean
register arrival (85 ps at SS) lies 233 ps before that of ``clk``, and ended at
a ``clk`` register. That pair has no meaning in the shift mode, where the two
clocks are asynchronous. Two false paths through the ``scan_en`` net would have
cut it, but OpenSTA crashed (signal 11 in ``ExceptionThru::matches``) on a
``-through`` of a net. The constraint now gives ``scan_en`` its budget against
``clk`` alone. The tester pulses both shift clocks on one edge, so the APB
domain's scan flops take ``scan_en`` against that edge too. The integration
notes state this rule.

Result
------

``signoff run signoff/tcu.toml --only timing`` on run 17's database, with its
own output folder, passed every timing check in both modes (slack 36 of 36,
clocks, electrical, sdc, constrained, exceptions). Its worst setup and hold
slack stayed at +0.023 ns and +0.005 ns, both in ``func``. The 6,424 scan-enable
endpoints, read from the run's endpoint table, are:

.. list-table::
   :header-rows: 1

   * - corner
     - worst setup slack (ns)
     - worst hold slack (ns)
     - worst hold endpoint
   * - SS
     - +3.957
     - +0.061
     - ``u_issue.buffer_check_q[1][47]$_DFFE_PP_/SE``
   * - TT
     - +4.530
     - +0.037
     - ``u_issue.buffer_check_q[1][47]$_DFFE_PP_/SE``
   * - FF
     - +4.843
     - +0.024
     - ``u_resolve.rsp_tag_q[0][38]$_DFF_P_/SE``

The worst setup endpoint at every corner is
``u_store_buffer.g_entry[6].data[31]$_DFF_P_/SE``. The setup slack shows that the
scan-enable tree takes about 2 ns at SS. The flow sizes that tree for slew and
load only, which the 6 ns left after the port budget allows.

The crossing exceptions of the shift mode now start at registers, so that the
``scan_en`` paths into the ``pclk`` domain are timed as ordinary paths. The flow
check of the placed design no longer frees ``scan_en`` for its endpoint search,
since the shift constraints no longer hold it.
