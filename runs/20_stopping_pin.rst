Release 1.0's stopping pin under the stale-contact rule
=======================================================

Release 1.0's kit route stopped twice in its third pass with DRT-1231 on the
scan input of one untouched flop (runs 19 and 20, run record 16), and 1.0 then
named that pin's net in ``KIT_UNROUTE_PINS``. Release 1.1 replaced the named pin
with a rule, ``flow/eco/stale_contacts.tcl`` (run record 18): before the kit
route, every kept net that meets a pin at a point cut by a gcell boundary from
all of that pin's access points loses its wires and is routed from the start.
This record shows the rule on a rebuild of release 1.0's database and on that
pin, ``u_regs.counter[0][164]$_SDFF_PP0_/SI``.

Run 33: release 1.0's database, rebuilt and replaced
----------------------------------------------------

A clone of tag ``v1.0`` (36f2eb4) with its own empty build folder was built to
global routing in an earlier session. In this one, ``make route`` and ``make
eco-replace`` of that clone ran from 15:07:00 to 16:24:15 UTC, alone on the
machine:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - detailed routing
     - 1 h 10 min 56 s, 12 threads, peak 26,297 MB
     - 19,765 violations after the first pass, as in release 1.0's closed
       route (run record 16); 0 after the last
   * - setup ECO, fill, final report, GDS
     - 3 min 58 s
     - not compared
   * - kit inputs, the update's extraction, replacement and repair
     - 2 min 14 s
     - 7,869 cells decomposed into 16,208, 3,756 swapped, 16,226 cells new or
       changed, wires taken off 17,714 nets: each count as in release 1.0
       (run record 16)

Release 1.0's own databases are not kept on this machine, so the rebuilt ones
were not compared byte for byte with them. Release 1.0's run made its detailed
route in 2 h 16 min 43 s (run 24, run record 17); the cause of the difference
in time was not examined.

``tests/eco/stale_on_pin.tcl`` then read ``5_eco_1_replace.odb`` as the kit
route reads it, computed the access points of a new session, applied the rule
and looked for the pin's net among those that it takes:

.. code-block:: text

   stale_contacts: 40073 nets with wires, 123982 pin contacts, 123980 on an access point, 0 off one but in its gcell
   stale_contacts: 2 contacts on 2 nets cut from every access point of their pin
   stale_on_pin: the rule takes 2 nets: net15519, net16022
   stale_on_pin: TAKEN net16022

The rule takes the stopping pin's net. Its report names the two contacts
(coordinates in nm):

.. list-table::
   :header-rows: 1

   * - net
     - pin
     - contact on M2
     - nearest access points
   * - net16022
     - ``u_regs.counter[0][164]$_SDFF_PP0_/SI``
     - (57000, 16317)
     - (56997, 16317) and (57015, 16317)
   * - net15519
     - ``u_regs.read_data[25]$_SDFF_PP0_/SI``
     - (80940, 5283)
     - (80937, 5283)

Both contacts are M2 segment ends that lie exactly on a vertical gcell line
(x = 57000 and x = 80940 in the gcell grid of the database), 3 nm past an
access point. The rule counts a contact on a line as cut from the points on
either side of it, so at the stopping pin it takes the net although one access
point lies 15 nm beyond the line. The one pin on which release 1.0's router
stopped thus has the form that the rule looks for; that is one case, not a
proof that the rule finds every such pin. The contact that the rule took in
run 26, on ``u_issue.p2_check_q[0][64]$_DFF_P_/D``, had the same form.

Release 1.0's kit routes that took off only the stopping pin's net (runs 21
and 24) ended clean. If their replacement held the same contact on
``u_regs.read_data[25]$_SDFF_PP0_/SI``, as the equal counts suggest but no byte
comparison shows, the rule takes one net more than the hazard needed there, as
in run 26.

Run 34: release 1.1's kit route on that replacement
---------------------------------------------------

The clone's ``flow/eco/kit_route.tcl`` was replaced by release 1.1's, with
``flow/eco/stale_contacts.tcl`` beside it, in the clone only, and ``make
eco-route KIT_UNROUTE_PINS=`` routed run 33's replacement with no pin named,
from 16:26:30 to 17:21:51 UTC on 14 threads, alone on the machine. Release
1.1's kit route also takes the wires off every net with a non-default rule;
release 1.0's database has 111 of them, the clock tree's root nets.

.. code-block:: text

   stale_contacts: 2 contacts on 2 nets cut from every access point of their pin
   kit_route: wires taken off 2 nets with a stale pin contact
   kit_route: wires taken off 111 nets with a non-default rule
   kit_route: 26183 nets to route
   [INFO DRT-0199]   Number of violations = 22959.
   [INFO DRT-0199]   Number of violations = 1656.
   [INFO DRT-0199]   Number of violations = 910.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The route passed the third pass, where release 1.0's stopped in runs 19 and 20,
and ended clean after seven passes, with no DRT-1231 in its log and no antenna
violation. The router took 51 min 7 s at up to 30,742 MB; the stage took
55 min 21 s. The 26,183 open nets equal in number release 1.0's 26,071 of run 21, which
named the stopping pin, with the second net that the rule takes and the 111
ruled nets added. Release 1.0's route of its replacement took
1 h 34 min 42 s in its release run (run 24) and ended clean after seven passes
as well (23,031 / 1,904 / 1,210 / 54 / 1 / 1 / 0 in run 21).

What this shows and what it does not
------------------------------------

- The rule of release 1.1 takes the net on which release 1.0's kit route
  stopped, on the rebuild of release 1.0's replaced database, with no pin or
  net named,
  and release 1.1's kit route then routes that database clean without
  DRT-1231 (runs 33 and 34).
- Run 34 differs from release 1.0's route in two ways at once: the rule took
  one net more than 1.0 named, and the 111 ruled root nets were routed again.
  The route was not repeated with either change alone.
- Run 34's database was not taken further: no setup fix, fill, GDS or
  sign-off. It shows the route only, and nothing of it is part of a release.
- Release 1.0's own databases are not kept on this machine, so the rebuild was
  compared with them through the counts above, not byte for byte.
- Both routes of this record took about half the time of release 1.0's
  routes of the same stages (1 h 11 min against 2 h 17 min, 55 min against
  1 h 35 min). The cause was not examined.
