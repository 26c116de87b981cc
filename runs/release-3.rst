Release 1.3
===========

Release 1.3 of ``src_translator`` is commit dbf395a with the database of its recorded full sign-off
run (runs/signoff-6.rst, final stage folder ``final-ee461eda1313``), which gave SIGNOFF PASS with
every own check passing. The tag ``v1.3`` names that commit. It replaces release 1.1
(runs/release-2.rst). Release 1.2 was not released.

The recorded run was made on a clean clone of commit e21f38d. Commit dbf395a adds its
runs/signoff.csv and records, the integration notes and the README to it, and changes nothing that
the flow, the testbench or sign-off reads besides the record.

Release run
-----------

``signoff run signoff/src_translator.toml --release -j 10 --out build/signoff/release13`` on a
clean clone of dbf395a beside the project's folder, with ``build`` linked to the same stage
folders, took 1,700 s, beside a CI dry run of the same commit:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 311 s
   PASS  slack        39 of 39 items passed, 330 s
   PASS  lvs          11 of 11 items passed, 1047 s
   PASS  gatesim      24 of 24 items passed, 1141 s
   PASS  ir           2 of 2 items passed, 1587 s
   PASS  drc          3 of 3 items passed, 1687 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       59 of 59 items passed, 0 s
   SIGNOFF PASS src_translator: 30 passed; not applicable: frozen, rebuilt, levels, faults

Under the release bars every check passes, the lock check compares the locked limits, and the record
check finds all 57 recorded figures again (setup +0.060592 ns, hold +0.05364 ns).

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Record
   * - full sign-off run, recorded
     - PASS, 28 passed, on e21f38d
     - runs/signoff-6.rst, runs/signoff.csv
   * - own checks: clock trees, accumulator path, four-state outputs, idle power, electrical
       margin, reset crossings
     - pass (core skew 0.396 ns, +0.267 ns single-cycle, every output known, idle 10.11%, worst
       96.8% of a limit, 0 crossing failures)
     - runs/signoff-6.rst
   * - Icarus restart run, RTL and final netlist
     - pass (5.2, 4.9 and 4.5 channel samples, 40,174 core cycles)
     - runs/signoff-6.rst
   * - scan shift through every chain
     - pass (20 chains, 16,299 bits)
     - runs/signoff-6.rst
   * - views (``make views views-check``)
     - built and read back, 554 items passed
     - doc/integration.rst
   * - layout picture
     - runs/routed.png, from the final stage's picture, scaled to 1,200 pixels wide
     -

Noted at release
----------------

- The correlation window of release 1.2 is still missed (5 of 100 endpoints within 0.1 ns on the
  release 1.3 flow) and stands in tb/pending as the project's own row.
- The repair stage's folder of this database was completed by hand by the rule of the stage's
  recipe, after its round 3 had stopped with RSZ-0074 (runs/repair-5.rst).
- The signal pins lie at other places than in release 1.1, so a chip top must take this release's
  abstract and pin list (doc/integration.rst, Pins).
