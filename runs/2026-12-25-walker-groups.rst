Layout of the walker groups
===========================

The walker change that hands the rest of a vector's instance to its child as
groups, with the split load sums, the saved field index and the field step
that goes on without the next field, had been placed but never routed. We ran
the whole flow once on the RTL of commit ``86c29eb`` with ``make gds
THREADS=6`` from an empty build folder, then ``make check-final`` and
``make check-clock-final``. The flow and the checks are as for layout N. The
run took 14 minutes, from synthesis to the GDS, beside the last timing steps
of another sign-off run on the same machine. The change stands on branch
``groups`` (head ``6e9ca6c``), outside release 1.0, until a whole sign-off
run has been made on it.

Results
-------

Setup and hold below are at SS in the ``func`` mode, with the final
database's parasitics and propagated clocks. The last flow stage reports the
worst setup, and a timing run on the final database with the same
constraints gives both:

::

    worst slack max -0.04
    worst slack min 26.50

The router's repair on the routed layout ended at +0.06 ps of setup and
+7.97 ps of hold in its own extracted timing. The own checks pass:

::

    ok:   utilization 63.1% after the tree and repairs (cells 31401 um2, SRAMs 25281 um2, core 89785 um2)
    ok:   SLVT cells 16802 of 177843 (9.4%)
    ok:   slow core_clk: 46431 sinks, latency 319.3 to 358.9 ps, skew 39.6 ps, SRAMs 320.6 to 341.9 ps, earliest SRAM +1.3 ps from the earliest flop
    ok:   fast core_clk: 46431 sinks, latency 211.4 to 245.5 ps, skew 34.1 ps, SRAMs 219.5 to 239.0 ps, earliest SRAM +8.1 ps from the earliest flop

.. list-table::
   :header-rows: 1

   * - figure
     - layout N (``bcbc2f8``)
     - this layout (``86c29eb``)
   * - synthesized cells
     - not recorded
     - 141,131 (46,486 registers)
   * - final cells
     - 170,908
     - 177,843
   * - final utilization
     - 62.1%
     - 63.1%
   * - SLVT share
     - 10.9%
     - 9.4%
   * - hold cells in the final netlist
     - 13,932
     - 13,519 (12,969 of them HB1 to HB4)
   * - setup at SS, final layout
     - +16.0 ps (sign-off)
     - -0.04 ps (flow report), ``u_walker.u_issue.elements[28]``
   * - hold at SS, final layout
     - +26.3 ps (sign-off)
     - +26.50 ps (timing run on the final database)
   * - clock at SS, latest and skew
     - 366.7 ps, 44.4 ps
     - 358.9 ps, 39.6 ps
   * - clock at FF, latest and skew
     - 245.3 ps, 33.2 ps
     - 245.5 ps, 34.1 ps
   * - walker cells, final layout
     - not recorded
     - 30,346, of which 5,724 in the issue stage

The walker's worst setup ends on the final layout, in ps:

.. list-table::
   :header-rows: 1

   * - rank
     - issue stage
     - rest of the walker
   * - 1
     - ``u_issue.elements[28]`` -0.04
     - ``u_store.product[22]`` +9.8
   * - 2
     - ``u_issue.elements[25]`` +3.0
     - ``w_reps[19]`` +9.9
   * - 3
     - ``u_issue.elements[12]`` +3.4
     - ``w_next[25]`` +10.4
   * - 4
     - ``u_issue.elements[15]`` +3.9
     - ``w_next[47]`` +10.9
   * - 5
     - ``u_issue.elements[30]`` +4.0
     - ``w_block[23]`` +11.2

The worst end of the whole block is the issue stage's element counter, as on
the placements of the walker notes (Walker, Timing), and it misses by 0.04 ps
after the routed repair. The merged-count product and the blocks-left
subtract into ``w_reps`` lead the rest of the walker at about +10 ps, and the
block and instance addresses follow within 3 ps. None of them meets the
40 ps the walker aims for.

Not checked
-----------

- Sign-off's ``slack``, ``electrical`` and ``clocks`` checks were not run on
  this layout, so the -0.04 ps end stands unjudged by sign-off. Hold at FF was
  checked only by the router's repair.
- Equivalence of the final netlist, the scan shift simulation, the four-state
  check and the hand-off views were not run on this layout.
- Final utilization is 63.1%, 1 point above layout N and the 62% the outline
  was derived for.
- One layout only. The placements in the walker notes moved the issue stage's
  worst end by tens of picoseconds from run to run, so this run does not show
  that the walker change closes setup.
