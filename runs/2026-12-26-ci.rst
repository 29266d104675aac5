CI rehearsals of layout P1
==========================

CI ran 4,862 s on commit ``354c360``, against an aim of 30 minutes. We ran
``.ci/run`` twice on this machine, each time on a clean clone with an empty
HOME and at low priority, while a three-job gate-level simulation of layout
P1 ran beside it. Both rehearsals passed and built the same final DEF as the
whole sign-off run of layout P1.

Steps
-----

The first rehearsal ran the old script of ``354c360``. Its ``ci:`` lines:

::

    ci: placement and its checks after 955 s
    ci: detailed routing after 1350 s
    ci: routing and slack after 4983 s

The early sign-off of the placement took 12.7 minutes of the first 955 s,
because its constraint audits run before the flow goes on. In the one
sign-off run of the routing and slack checks, the routing check's second
strip was queued at 00:51:47 and started at 01:20:40, behind the six timing
sessions of the slack check, which sign-off runs three at a time. Slack
passed after 2,252 s and routing after 3,627 s. The sources (tests, mutant
proofs, design, bench, coverage and mutants) ended 21 minutes in, and the
equivalence of the final netlist took 5 minutes.

The second rehearsal ran the script of ``ea8c097``, which starts the early
sign-off in the background after placement and runs the routing and slack
checks as two sign-off runs, each with its own output folder:

::

    ci: placement and its checks after 201 s
    ci: detailed routing after 781 s
    ci: slack after 2881 s
    ci: routing after 3468 s

.. list-table::
   :header-rows: 1

   * - step
     - old order (s)
     - new order (s)
   * - placement and floorplan checks
     - 955 (early run included)
     - 201
   * - flow to the final layout
     - 395
     - 580 (beside the early run and the sources)
   * - slack check
     - 2,252
     - 2,098
   * - routing check
     - 3,627
     - 2,684
   * - whole CI
     - 4,983
     - 3,468

Routing check
-------------

The routing check now sets the length of CI. It checks the die in seven
strips, twice, with two tile sizes, one pass after another. In the second
rehearsal each pass took 2.5 to 3.5 minutes, 14 passes from 02:07:00 to
02:48:39. The flow and the routing check alone need about 45 minutes, so the
30-minute aim cannot be met while CI keeps the router gate.

Not checked
-----------

- The CI machine's own time for ``ea8c097`` is not known until it runs there.
- Both rehearsals shared the machine with the gate-level simulation, so each
  step may run shorter alone.
