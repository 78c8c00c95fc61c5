RTL coverage
============

We measure how much of the RTL the top-level testbench reaches, as line and
branch coverage over all twelve runs of ``cdf_emulator_tb`` together. The
measurement and its bar are those of the sign-off command's coverage check,
which builds the bench with Verilator line coverage, runs every run that
design.json lists with its plusargs and the cases in tests/cases/, and merges
the results. Each figure must reach 90%. The project keeps no coverage
script of its own.

``make coverage`` runs that check alone on four cores, in about a minute and
a half, and leaves its reports in ``build/coverage/signoff/``. A missed line
or branch is listed in ``coverage/uncovered.txt`` there, with its file, line,
module and kind.

What is counted
---------------

Only the RTL files that design.json lists (``rtl/*.sv``) are counted. The
testbench and the macro models in ``tb/models/`` are not.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - figure
     - points
   * - lines
     - every statement block of the RTL
   * - branches
     - both arms of each ``if`` and ``?:``, and each ``case`` item

A module's instances count as one, so a line of ``cdf_lane`` is covered when
either lane reaches it. Constant functions and code that a parameter switches
off are not counted. At the default ``COST_WIDTH`` of 16 the two-pass path of
``cost_generator`` and the intake bubble of ``symbol_intake`` are switched off
in this way, and the top-level bench cannot override parameters. The lane
unit bench builds that path at width 8 (``make lane-unit``), but its coverage
is not measured.

Exclusions
----------

There are none. The sign-off configuration has no ``[[coverage.exclude]]``
entry, and the RTL has no pragma that switches coverage off.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - run
     - lines
     - branches
     - verdict of the check
   * - ``make coverage`` (signoff 1.6d)
     - 641 of 641, 100%
     - 307 of 308, 99.7%
     - PASS

The check also reported four points in constant functions or in code that
parameters switch off, which it did not count.

The one missed branch is the ``scan_mode`` arm of the reset synchronizer
(``rtl/reset_sync.sv``, line 23), which passes the port reset straight
through in test. The functional bench holds ``scan_mode`` at 0, as the
interface specification requires in functional mode. No RTL simulation drives
it high yet. The branch is not excluded, because a scan-mode test can reach
it.

Adding tests
------------

The bench already has twelve runs, the most that the sign-off bench check
accepts. A new directed test therefore goes into an existing run's
``+test`` rather than into a new entry of design.json.
