Release 1.1
===========

Release 1.1 is cut from the layouts of signoff-run-3: the partition of
lane-route-7 and the top of top-route-10, both built by ``make signoff``
from a clean checkout of commit bb969b7, which ran uninterrupted in
2 h 59 min. It is not signed off. The PHY slip from the pin misses at SS
after four attempts, and the items in ``signoff/pending`` stay open with
their figures. The release commit is tagged ``v1.1``. Release 1.0 stays
as recorded in release-1.rst.

Release runs
------------

Both ran at commit 5ffd9cf, whose flow files are those of bb969b7, on the
layouts of signoff-run-3, side by side with CI.

``signoff run signoff/ltm_lane.toml --release -j 4`` (run lane-release-2,
50 minutes)::

    FAIL  slack        35 of 36 items passed
        fail output_setup/func/SS: -0.01027 ns (at least 0), u_rx/phy_slip$_SDFF_PP0_/QN to phy_slip
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL ltm_lane (not signed off): 28 passed; failed: slack

Its only failure is the partition's open slip row, which the release bars
fail, and its recorded figures match ``runs/signoff.csv``.

``signoff run signoff/ltm_top.toml --release -j 6`` (run top-release-2,
72 minutes)::

    FAIL  slack        29 of 30 items passed
        fail output_setup/func/SS: -0.037988 ns (at least 0), u_lane_b0/phy_slip to phy_b0_slip
    PASS  drc          3 of 3 items passed
    FAIL  levels       0 of 1 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF FAIL ltm_top (not signed off): 28 passed; failed: slack, levels

It fails on the open slips and on the levels check, which follows the
partition's open run. Every other check passes, DRC on 240 windows among
them, and its recorded figures match.

CI
--

``bash .ci/run`` from a clean clone of 5ffd9cf, with an empty HOME and an
empty build folder: 8 passed, 0 failed, in 1,573 s.
