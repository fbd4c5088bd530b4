.. ===========================================================================
.. 002_synth_memory_limit.rst: synthesis stop on the ROM size limit
.. ===========================================================================

==========================================
Run 002: synthesis stops on ROM size
==========================================

The first synthesis of the full RTL (six lanes) stopped in the memory
report of ORFS, before technology mapping.

.. code-block:: text

   - Largest single memory instance: 5632 bits (module prd_dmrs_gen$prd.ingress.dmrs_gen)
   - Total inferred memory bits (all instances): 89568
   - SYNTH_MEMORY_MAX_BITS: 4096
   - Status: FAIL
   Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

The arrays behind the limit are the constant sequence tables of the DMRS
generator and the small coefficient arrays of the lanes. They are read-only
and map to logic, so the limit guards against nothing here. The fix sets
``SYNTH_MEMORY_MAX_BITS = 8192`` in ``flow/config.mk``, above the largest table.

==========  ==================  ===========================
run         stage reached       result
==========  ==================  ===========================
before      canonicalize        stopped, 5,632-bit table
after       1_synth.odb         158,014 cells (run 003)
==========  ==================  ===========================
