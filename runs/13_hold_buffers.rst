Hold buffers of the signed-off block
====================================

Run 17's signed-off database (run 15's routing with the setup ECO) holds 57,075
cells, and 9,042 of them are hold buffers. Repair after the clock tree added
8,590 of them and repair at global route added 452. All are ``BUFx2_ASAP7_75t_R``
cells named ``hold*``. This record finds where they sit and why, from the
routed database and the sign-off parasitics.

``flow/report_hold_buffers.tcl`` reads the database, the Liberty of one corner
(LVT, RVT and SLVT, with the fakeram views), the SPEF of that corner and the
functional constraints, with the clocks propagated. It groups the hold buffers
into chains, one chain for each buffer whose input no other hold buffer drives,
and classes each chain by the endpoint of its worst hold path. ``make
hold-report`` runs it once for each corner, on the SPEF files of run 17's
sign-off (its ``parasitics/FF.spef`` and ``SS.spef``). The session reads the
worst slacks that sign-off recorded, so it times the block as sign-off does:

.. code-block:: text

   FF: worst slack min 5.04     (sign-off hold_slack_ns=0.005037)
   SS: worst slack max 23.25    (sign-off setup_slack_ns=0.023251)

A session takes 2 minutes 14 seconds at FF and 2 minutes 28 seconds at SS on
4 threads, at up to 1.35 GB.

Buffers by name
---------------

No ``rebuffer*`` or ``split*`` buffers are in the database.

.. list-table::
   :header-rows: 1

   * - name
     - cells
     - count
   * - ``hold*``
     - BUFx2
     - 9,042
   * - ``place*`` (placement repair)
     - BUFx2 to BUFx10
     - 2,477
   * - ``load_slew*``
     - BUFx4f to BUFx16f
     - 584
   * - ``input*``, ``output*``
     - BUFx2
     - 445, 303
   * - ``wire*``
     - BUFx3 to BUFx16f
     - 93
   * - ``scan_input_buffer_*``, ``scan_output_buffer_*``
     - BUFx2
     - 9, 9
   * - clock tree (``clkbuf_*``, ``delaybuf_*``, ``clkload*``)
     - BUFx12
     - 1,082

Breakdown at FF
---------------

The 9,042 hold buffers form 6,958 chains, 1.30 buffers a chain. A scan hop ends
at the SI pin of an ``SDFH*`` flop, and 4,502 of the 4,510 scan hop chains hang
straight on the previous flop's QN. The skew is the early clock arrival at the
launching flop's clock pin minus the late arrival at the capturing pin, as the
hold check at FF sees them. The nominal skew compares the midpoints of early and
late arrival, so it leaves out the 5% clock derates. The target is the median
data delay from the launching clock pin that the repair's 20 ps margin asks for
(hold time, plus 8 ps uncertainty less the CRPR credit, plus 20 ps, less the
skew). A chain is counted as met without it when the path's slack less the
delay of its own hold buffers stays positive. That count is an estimate, since
removing a buffer also changes the load on its driver.

.. list-table::
   :header-rows: 1

   * - class
     - chains
     - buffers
     - a chain (longest)
     - skew (ps, min / median / max)
     - nominal skew, median (ps)
     - hold time, median (ps)
     - target (ps)
     - met without the chain
   * - scan hop
     - 4,510
     - 5,989
     - 1.33 (6)
     - -55.0 / -25.2 / -0.5
     - 0.0
     - 5.2
     - 46.7
     - 3,805 chains, 4,195 buffers
   * - SRAM input
     - 1,328
     - 1,734
     - 1.31 (5)
     - -91.2 / -52.0 / -16.1
     - -26.9
     - 50.0
     - 129.3
     - 177 chains, 194 buffers
   * - register to register
     - 96
     - 105
     - 1.09 (3)
     - -55.1 / -24.4 / -8.3
     - 0.1
     - 4.9
     - 39.0
     - 96 chains, 105 buffers
   * - input port to register
     - 1,022
     - 1,209
     - 1.18 (3)
     - -45.2 / -29.2 / -5.7
     - (port)
     - 4.9
     - 63.7
     - 262 chains, 269 buffers
   * - output port
     - 1
     - 1
     - 1.00 (1)
     - -0.1
     - 12.6
     - 0.0
     - 28.1
     - 1 chain, 1 buffer
   * - no hold path
     - 1
     - 4
     - 4.00 (4)
     - 
     - 
     - 
     - 
     - 

The chain without a hold path hangs on ``scan_en``, which the functional mode
holds at 0. For an input port the skew is the port's arrival, counted from the
reference register at the mean clock arrival with no delay outside, minus the
capture. At SS the same chains class as 4,662 scan hops and 1,176 SRAM inputs,
because the worst path of some chains changes with the corner.

The scan hops join neighbouring flops, 2.5 um apart at the median. Their clocks
arrive together (nominal skew 0.0 ps at the median), and 629 of the 4,502 hops
from a flop cross between two clock subtrees that share no buffer.

For the SRAM inputs the fakeram Liberty gives a hold check of 50 ps on every
input pin, with no dependence on slew. The constraints derate the macros' cell
delays by 10% (0.90 early, 1.10 late). That derate moves the paths that an SRAM
launches and leaves the 50 ps check at its inputs unchanged. The macros are
clocked 26.9 ps after the registers that feed them (nominal, median), and 994
of the 1,328 launches come from gated-clock subtrees that share only the
``clk`` port with the register tree that clocks the macros, so they get no CRPR
credit.

Cause
-----

A scan hop has no logic. Its data delay from the launching clock pin is
54.7 ps at the median, of which 18.0 ps is the hold buffer, so about 37 ps
without it. The hold check asks for the SI hold time (about 5 ps), the 8 ps
uncertainty and the 5% early and late derates on the two clock paths, of which
the CRPR credit gives back the shared part. That alone is met on most hops. The
20 ps repair margin raises the target to 46.7 ps, so one buffer went on almost
every hop. By the estimate above, 4,195 of the 5,989 scan hop buffers serve the
margin alone, and 4,764 of the 9,042 buffers in all.

An SRAM input must hold for 50 ps after a macro clock that arrives 27 ps after
the launching flop's clock, with no CRPR credit on most paths. That sets a
target of 129 ps against a data delay of about 73 ps without the buffers (136.8 ps
less 64.1 ps at the median), so these chains are real hold fixes.

Worst endpoints
---------------

The functional mode at FF, with the number of hold buffers on each path:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - skew (ps)
     - hold buffers
     - class
     - endpoint
     - start
   * - 5.04
     - -26.8
     - 1
     - scan hop
     - ``u_replay_queue.g_entry[36].entry[18]$_DFF_P_/SI``
     - ``scan_in[4]``
   * - 7.55
     - -26.0
     - 0
     - scan hop
     - ``u_replay_queue.g_entry[29].entry[9]$_DFF_P_/SI``
     - ``scan_in[5]``
   * - 9.34
     - -31.8
     - 0
     - scan hop
     - ``u_replay_queue.g_entry[1].entry[9]$_DFF_P_/SI``
     - ``scan_in[6]``
   * - 10.95
     - -27.0
     - 1
     - scan hop
     - ``u_replay_queue.g_entry[11].entry[53]$_DFF_P_/SI``
     - ``u_replay_queue.write_request_q[0][43]$_DFF_P_/QN``
   * - 11.20
     - -31.3
     - 1
     - SRAM input
     - ``u_tag_banks.u_bank2.u_ram/wd_in[5]``
     - ``u_line_port.fill_tags[5]$_DFFE_PP_/QN``
   * - 11.53
     - -19.5
     - 0
     - scan hop
     - ``u_replay_queue.g_entry[22].entry[21]$_DFF_P_/SI``
     - ``u_replay_queue.staging_check_q[0][135]$_DFFE_PP_/QN``
   * - 11.74
     - -34.3
     - 1
     - scan hop
     - ``u_replay_queue.g_entry[18].entry[17]$_DFF_P_/SI``
     - ``u_replay_queue.g_entry[12].entry[17]$_DFF_P_/QN``
   * - 12.57
     - -49.2
     - 3
     - SRAM input
     - ``u_tag_banks.u_bank0.u_ram/wd_in[5]``
     - ``u_line_port.fill_tags[5]$_DFFE_PP_/QN``
   * - 12.79
     - -71.4
     - 2
     - SRAM input
     - ``u_rule_cache.u_bank2.u_ram/we_in``
     - ``u_rule_cache.own_access[2]$_SDFF_PP0_/QN``
   * - 12.85
     - -35.0
     - 1
     - scan hop
     - ``u_policy_link.miss_credits[2]$_SDFFE_PP0P_/SI``
     - ``u_policy_link.pol_miss_data[53]$_SDFF_PP0_/QN``

The script lists 20 endpoints for each corner. At SS all 20 are scan hops, the
worst at 11.22 ps from ``scan_in[5]``. The worst hold slack at FF from each
input interface is 18.16 ps for the request lanes, 15.68 ps for the line-tag
port, 19.73 ps for the policy link, 21.98 ps for APB and 5.04 ps for the scan
inputs.

Recovering the area
-------------------

The numbers point at the repair margin on the scan hops, and a later job can
recover most of the area there. Such a job repairs the SI pins after detailed
routing, with extracted parasitics and a margin below 20 ps. Repair at the clock
tree works from placement parasitics, which is why the flow keeps 20 ps. The
other fixes recover less on this block. Delay cells in place of buffer chains
would save at most the 2,084 buffers beyond the first of each chain. A larger
scan hop distance would add only wire delay, while the hops lose the margin to
clock derates and not to distance. Clocking the macros later would raise their
input hold need, because they already capture after the flops that feed them.
Clocking them earlier would lower it, but the SRAM inputs also hold the setup
path that the ECO fixed (23.25 ps at SS). None of these jobs has been done.

Not checked
-----------

The count of chains met without their buffers is an estimate from slack and
buffer delay, not a timing run with the buffers removed. The script reads the
platform's sequential Liberty, while sign-off reads its own copy of it. Both
give the same worst slacks. The SS table and the shift mode were not examined
further.

The script was seen to fail on bad inputs. An empty SPEF, the corner ``TT`` and
a missing database each stop it before any timing:

.. code-block:: text

   report_hold_buffers: error: /var/cache/tcu-work/hold/empty.spef is missing or empty
   report_hold_buffers: error: HOLD_CORNER is TT, not FF or SS
   report_hold_buffers: error: build/flow/results/asap7/tcu/base/no_such.odb is missing or empty

On the placed database (``3_place.odb``) with the routed SPEF, a first version
passed the SPEF read with warnings and stopped at the hold buffers:

.. code-block:: text

   report_hold_buffers: error: no hold buffer (hold*) in the database

The script now also checks the annotation after ``read_spef``. Its first form
stopped on the signed-off database itself, on 515 drivers without parasitics:
the dummy clock loads, which drive nothing, and the two unread ``apb_pprot``
bits. It now fails only on a loaded cell output without parasitics, and on the
placed database it stops there:

.. code-block:: text

   report_hold_buffers: error: 21238 loaded drivers have no parasitics in /var/cache/tcu-work/hold/FF.spef,
                        for example input13/A input14/A input15/A input16/A input17/A

The message of that check has since been reworded to name pins on loaded nets.
Every failure exits with status 1.
