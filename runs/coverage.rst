Coverage of both levels
=======================

Coverage counts the RTL's lines and branches over the eleven bench runs, with
every instance of a module counted as one. The top counts all modules, and the
lane counts its own. Both levels were above the specification's 90% before the
bench was extended for the mutant survivors and the review of the changed
plan, and the new stimulus closed most of what was left. No exclusion was
needed, and none was added.

The figures below come from these runs at commit ``6700fca``, against the same
runs on the bench before commit ``8771c25``:

.. code-block:: sh

   signoff run signoff/gazelle_jrx.toml --only coverage -j 4 --out build/signoff/verif_cov2
   signoff run signoff/jrx_lane.toml --only coverage -j 4 --out build/signoff/verif_lane_cov2

===============  ==================  ==================  ==================  ==================
Level            Lines before        Lines after         Branches before     Branches after
===============  ==================  ==================  ==================  ==================
``gazelle_jrx``  960 of 974, 98.6%   971 of 974, 99.7%   379 of 391, 96.9%   386 of 391, 98.7%
``jrx_lane``     642 of 653, 98.3%   651 of 653, 99.7%   262 of 268, 97.8%   265 of 268, 98.9%
===============  ==================  ==================  ==================  ==================

The carry of the corrected-symbol count was reached by the long run of
fifteen-error codewords, the late responses of the AXI slave by holding
``axi_bready`` and ``axi_rready`` low, a locked search that misses a header by
three bad headers in a row. The lane's remaining boundary-shifter branches were
reached by the added runs as well.

What is left
------------

The places are those of release 1.6's release run (commit ``fce7674``), where
the lane covers 660 of 662 lines and 277 of 280 branches (99.7% and 98.9%) and
the top 983 of 986 lines and 403 of 408 branches (99.7% and 98.8%). The
register slave's lines moved with its change, and the places left are the
same as before.

=====================================  ========================================================
Place                                  Reason
=====================================  ========================================================
``rtl/lane_status.sv:62`` and 63       the corrected count saturates only after 16.7 million
                                       symbols, about 1.1 million codewords, far beyond the
                                       bench's time
``rtl/rs_chien_forney.sv:323``         the root count is clamped at 16, and a locator of at
                                       most 15 degrees gives at most 15 roots unless it is
                                       zero, which no run produced
``rtl/rs_syndrome.sv:85`` (else)       a valid group that is neither a start nor inside a
                                       codeword, which the boundary shifter never emits
``rtl/axi_regs.sv:180`` (else)         the write acknowledge always arrives within one
                                       ``cfg_clk`` cycle, because ``core_clk`` runs at twice
                                       its rate, so the slave never waits a second cycle
``rtl/axi_regs.sv:218``                the unused state codes of the slave
=====================================  ========================================================

The last three cannot be reached from any input and could take an exclusion
with that reason. The first two are reachable in principle.

Coverage in CI
--------------

CI's lane and top function steps run the coverage check beside the bench and
the mutants (``--only lock,design,bench,coverage,mutants`` in
``tests/ci.py``), so a landing that drops either figure below 90% fails CI. In
the CI run of commit ``47197e2`` in a clean clone with an empty home, the
check passed in 103 s in the lane and 127 s at the top, the lane's function
step took 283 s and the top's 560 s, and CI passed 12 of 12 steps in 673 s.
