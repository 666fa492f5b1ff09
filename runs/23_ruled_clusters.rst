Route of both ECOs among the ruled clock clusters
=================================================

Run 41 routed both ECOs on run 38's build, with the insertion capped at 65% cell
area by 10 um square (run record 22). Run 42 is the insertion that follows from
reading where run 41 stopped, taken to global routing.

Run 41
------

``make capture-final`` at 0bead3f. The insertion repeated run 40: 805 cells
added, 20 hold buffers, +20.4 ps setup and +8.2 ps hold after repair, and the
wires taken off 5,534 nets in the capture's area. The route started at 05:55 UTC
on 14 threads with 32,513 nets to route and no global-route overflow after four
extra rounds.

Violations after each pass of the detailed route, with run 38 and release 1.1's
kit route (run 32) over the same passes:

.. list-table::
   :header-rows: 1

   * - pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12 to 17
   * - run 41
     - 30,942
     - 3,202
     - 1,979
     - 535
     - 261
     - 148
     - 106
     - 88
     - 59
     - 52
     - 22
     - 4, 4, 2, 2, 2, 3
   * - run 38
     - 31,921
     - 3,765
     - 2,121
     - 662
     - 323
     - 137
     - 98
     - stopped
     -
     -
     -
     -
   * - run 32
     - 29,031
     - 2,612
     - 1,602
     - 406
     - 121
     - 36
     - 3
     - 3
     - 0
     -
     -
     -

The passes took 27, 41, 31, 17, 11, 11, 11, 9, 51, 16, 13 and 9 minutes, then
from 2 to 29 minutes each. The route was stopped at 10:58 UTC in its eighteenth
pass, 5 h 3 min after it started, so that the session could land. Its database
was not written.

Where it stopped
~~~~~~~~~~~~~~~~

The per-pass reports (``kit_route_drc_5_2_route_drt.rpt-N.rpt``) were binned by
position. After the seventh pass all 106 violations lay in three places, each
within a few microns: (69.5-72.5, 57.5-62.5), (59-62.5, 39-42.5) and
(59.5-62, 55.5-58.5) um. Each is a cluster of the replay queue's clock buffers:
nine BUFx12 in the first window and ten in the second, each on a net with the
double-spaced rule. The violations were spacing, end-of-line and shorts on M2
to M5 between those nets, their neighbours and the rails. After the seventeenth
pass the three left were a ruled clock net shorted to VSS on M4 at (71.5, 59.9)
um and one net to recheck on M2 and M3.

Cell area in those windows, read from the kit-replaced and the inserted
databases (``5_eco_1_replace.odb``, ``5_cap_1_insert.odb``):

.. list-table::
   :header-rows: 1

   * - window (um)
     - kit-replaced
     - inserted
     - capture cells in it
   * - (69, 57) to (73, 62)
     - 82.0%
     - 86.1%
     - 6
   * - (59, 39) to (62.5, 42)
     - 89.6%
     - 89.6%
     - 0
   * - (59, 55.5) to (62.5, 58.5)
     - 61.0%
     - 68.6%
     - 8

The 10 um squares of the density cap average these clusters with emptier rows
around them, so the cap let capture cells into two of them. The second has no
capture cell; it lies inside the area whose wires the insertion took off, so its
clock buffers were wired again together with every signal net around them. In
release 1.1's kit route the ruled nets were routed again too, but among the kept
wires of their neighbours, and that route ended clean.

Run 42
------

Two changes to ``flow/capture/insert.tcl``, in a scratch flow variant on 4
threads:

- Each cell with a pin on a ruled net, outside the new ones, is covered by a
  placement blockage 1 um wider on each side while the new cells are
  legalized, both times; the blockages are removed after. The insertion fails
  if a legalized cell still overlaps one.
- The wires of the nets in the capture's area are kept. Only the nets that the
  two ECOs changed lose their wires.

Results:

- 806 cells added, 21 hold buffers, setup +20.4 ps and hold +8.5 ps after
  repair.
- 1,142 ruled cells kept clear, and 0 new cells within their halo after each
  legalization.
- The global-route probe (the kit route's script up to global routing) found
  27,129 nets to route (run 41: 32,513), and no overflow after ten extra
  rounds, with 294,505 um of wire. No warning beyond the three of run 40's
  probe, and no clock net lost its rule.

It was not detail-routed: the route takes about two hours at best, and the
session had to land first.

``tests/capture/ruled_halo.tcl`` counts the capture's cells within the halo. On
run 42's inserted database it passed (0 of 745). On run 41's it failed, with
252 of 745 within the halo, and it fails when no database is given. ``make
signoff-capture`` runs it on the final database.

Not done
--------

- No route of run 42's insertion, so whether it ends clean, and in what time, is
  not known.
- Run 41's route time (over 5 h) would not fit the release run's 5 h 30 min
  after the closed flow's 2 h 10 min. The release needs a route near the kit
  route's 1 h 45 min.
- The halo keeps only the new cells away. The second cluster has no new cell,
  so keeping the wires around it is the only change that reaches it.
