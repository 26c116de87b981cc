First testbench run on the full RTL
===================================

``signoff run signoff/src_translator.toml --only lock,design,bench`` on commit 5ef6e5b gave
SIGNOFF PARTIAL with the bench OPEN: 10 of 14 items passed, and the eight runs took 24 s of
simulation in all.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - First evidence
   * - workload
     - pass
     - 2,533 output samples checked, 17.007 Msps in and out
   * - swap
     - pass
     -
   * - axi
     - pass
     -
   * - ratios
     - pass
     - includes a drop episode aligned by ``RX_RESUME``
   * - restart
     - fail
     - output slot 2125 differs (``fffd`` against the model) after the second core clock stop
   * - resets
     - fail
     - after a core reset alone, tx showed 2 samples while ``N_OUT`` counted 4
   * - clockgate
     - fail
     - after the last disable with a strobe in flight, tx showed 2,012 samples against 2,011 counted
   * - rates
     - fail
     - with tx at 57.0 ns from reset, the DAC stream is one sample behind ``N_OUT`` in the first tx epoch

The restart failure needs only one core clock stop of about 300 ns with all eight channels running,
and it starts at about one LSB and grows. It does not appear with four channels or fewer, nor with
rx and tx restarts alone. The resets, clockgate and rates failures all show a difference between
the samples that ``N_OUT`` counts and the samples that reach the DAC. A likely cause of the clockgate
case is that the root gate can close while output slots are in flight, so that ``N_OUT`` counts slots
whose pushes are frozen in the pipeline. Neither cause has been confirmed yet. The four runs stay in
the bench and are listed as open. The later parts of the resets and clockgate runs (all resets
together, and the disable at each of the eight slot phases) have not run, because each run stops at
its first error.

Mutants, coverage and gate-level simulation were not run.
