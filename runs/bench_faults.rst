===================================================
Two one-line faults that passed the bench: tests
===================================================

Two one-line changes to the RTL of commit ``65196b4``, each visible at the
ports of ``gorlitz_sab``, passed every run of the bench. The RTL is not
changed. The bench gets the test that each was missing, and both changes now
fail. The runs below were made with Verilator 5.046 as ``signoff`` builds the
bench, on copies of the RTL with the change applied, outside the sign-off
run.

Faults and tests
================

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 24

   * - Change
     - Why the bench missed it
     - Test
     - Runs that fail
   * - ``gorlitz_pkg``: ``REG_CRC_LINK`` at 0x49 in place of 0x48
     - The bench took the register addresses from the RTL's package, so it
       read ``CRC_LINK`` at 0x49 as well.
     - The bench takes the register addresses, the ID value and the RespErr
       codes from the interface's tables ("Register map", "CHI mesh port"),
       in ``tb/gorlitz_bench_pkg.sv``. Every configuration write reads the
       three CRC copies back. The registers run ends by reading all 256 ring
       addresses against the map: each register its expected value, every
       other address 0.
     - all 12, first at 705 ns: ``configure: register 48 reads 00000000,
       expected 0000005c``; the sweep: ``registers: 2 of 256 ring addresses
       read wrong (first: 48 reads 00000000, expected 0000001f)``
   * - ``response_combiner``: the merge stage's ``merge_resp_err`` never
       loaded
     - No cache and no partner in the bench ever answered with a RespErr
       other than OK. The reference model keeps the highest code, but
       nothing reached that rule.
     - combiner_data: one entry with DERR on a SnpResp, one with NDERR on
       both beats of a data response and a later DERR; then 10% of the
       targets answer DERR or NDERR, at the caches and at the partner, in
       its random phase. random: 5% of the targets at both.
     - combiner_data at 1,449 ns: ``combined response tag 8 ... err 0 ...,
       expected ... err 2 ...`` and ``RespErr 00 after DERR on a SnpResp,
       expected 10``; random at 1,306 ns: ``... err 0 ..., expected ... err
       2 ...``

In the combiner_data run, 63 combined responses left the link with DERR and
145 with NDERR (two of them from the directed entries), and the homes got
195 responses and beats with DERR and 224 with NDERR. The run fails if
either code is missing in either direction. The reference model checks each
combined response's RespErr and each response's and beat's at the mesh
port, so the expander's copy of the code to every response of an entry is
now exercised too.

Every other address moved
=========================

The same test was run on a copy of the RTL with each other register address
of the package moved up by one, and with the ID value changed. Each change
fails at least one run:

=====================================  ========================================
Change in ``gorlitz_pkg``              Runs that fail
=====================================  ========================================
``ID``, ``CRC_RING``, ``CRC_CORE``,    ``ID``: power_on, registers; each of
``MERGE_TIMEOUT``, ``NODE_IDS``        the others: all 12
``CTRL``                               merge_pipeline, link_reset, power_on,
                                       registers
``RESET_STATUS``                       core_reset, link_reset, registers
``PROTOCOL_ERRORS``                    merge_pipeline, combiner_data,
                                       core_reset, partner_reset, registers
``OLD_EPOCH_DROPS``                    partner_reset
``LATE_RESPONSES``                     combiner_data, core_reset, link_reset,
                                       partner_reset
``DATACHECK_ERRORS``                   core_reset, datacheck
``PARITY_ERRORS``                      combiner_data
``LINK_RESETS``                        core_reset, link_reset, partner_reset,
                                       registers
ID value 0x5AB00002                    power_on, registers
=====================================  ========================================

Sign-off's function checks
==========================

``signoff run --only lock,design,bench,coverage,mutants`` (signoff 1.6d) on
the new bench passes: 18 of 18 bench items, 99.18% of lines and 98.42% of
branches (against 99.0% and 98.2% before), and the mutant draws catch 27 of
30 and 18 of 20, with the five survivors of ``runs/mutants_first.rst``.

The layout again
================

The machine had been replaced, so ``make final NUM_CORES=8`` of commit
``4f85555`` built the layout from synthesis (final-16). Its RTL and flow
inputs are those of final-15, and every stage repeated final-15's figures.
``signoff run --record`` on it, with this bench (signoff-19), ends::

    SIGNOFF PASS gorlitz_sab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the figures of signoff-18 in ``runs/signoff.csv``, unchanged. The
gate-level simulation runs every bench run, the new tests included, on the
synthesized and the final netlist from four starts, and passes. The
project's own checks, the scan shift simulation and the views (views-11)
pass with final-15's figures.

Weaknesses left
===============

- The bench and the reference model still import ``gorlitz_pkg`` for every
  other encoding (CHI opcodes, Resp and RespErr codes outside the new tests,
  the adapter link's flit kinds), the flit layouts and the DataCheck
  function, so a one-line change to any of them is made in the bench too.
  Five such changes that the RTL uses were run, and each passes all 12
  runs: ``RSP_SNP_RESP`` at 3, ``DAT_SNP_RESP_PTL`` at 4, ``RESP_ERR_NDERR``
  at 01, ``LINK_VSNP`` at 6, and even DataCheck parity in place of odd. The
  remedy is a bench package of the interface's encodings and layouts that
  does not import the RTL's; it was not written here.
- At the register sweep, ``OLD_EPOCH_DROPS``, ``LATE_RESPONSES``,
  ``DATACHECK_ERRORS`` and ``PARITY_ERRORS`` read 0, so the sweep alone does
  not see one of them moved to an address outside the map. The runs that
  count those events see it, as the table above shows.
- The RespErr codes in random traffic come from one seed of each run; no
  test sends DERR and NDERR to one entry in every order of arrival.
