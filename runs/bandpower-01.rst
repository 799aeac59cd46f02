===============================================================================
Run bandpower-01: the band power registers laid out from RTL
===============================================================================

1. Purpose
==========

The band power registers at 0x14 and 0x15 are now in the RTL, to be laid
out in one run with the tracker mends of the next release. This development
run lays out release 1.2's flow on the RTL with those registers alone, to
see whether the tap on the quantizer's ``mean`` flops, which ECO 1 had to
buffer by hand, closes from RTL. It is not a release.

The sources were release 1.2's RTL with ECO 1's RTL patch applied, the
patched copy of ``make eco1-sources`` at commit 33bfe7a, with release 1.2's
tracker and without the ``TRACK_LOSS`` and enable-flush changes of commit
62efda7. The flow was that of release 1.2, run with ``FLOW_BUILD`` and
``FLOW_RTL`` pointing at that copy and ``THREADS=8``, beside other jobs. The
sign-off command judged the result with release 1.2's configuration
pointed at that build and at the patched copy's design file, without
``--record``.

2. Results
==========

The floorplan rule gave release 1.2's die, 2,517.60 x 1,678.32 um, with 47,664
cells without buffers at synthesis (47,300 in release-02). The flow's own
timing of the final database:

::

    setup_wns_slow_ns   0.096
    setup_tns_slow_ns   0.000
    hold_wns_fast_ns    0.059
    hold_wns_slow_ns    0.162
    final_cell_area_um2    1020327

Before the ECO stage the routed database stood at -0.226 ns setup and
-0.038 ns hold (release-12: -0.818 ns). The detailed router left no
violation.

The sign-off command passed 27 groups and failed three:

::

    FAIL  electrical   17 of 19 items passed, 130 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_input_ring.u_ring.u_macro/A_DIN[58] 0.5986 ns (at most 0.5952)
    FAIL  goals        8 of 9 items passed, 0 s
            fail setup_slack_ns: 0.096414 (at least 0.1)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL trial14 (not signed off): 27 passed; failed: electrical, goals, record; not applicable: frozen, rebuilt, levels, faults

The slack group passed with setup +0.096 ns and hold +0.059 ns, below
release 1.2's goal of +0.10 ns for setup. The power group read 16.41 mW
(release-12: 16.51 mW), and drc, lvs, antenna, routing and ir passed. The
record group fails on any run without ``--record``.

.. image:: img/bandpower-01.png

3. Not run and open
===================

- No views, integration shell, flat timing or own checks were run, and the
  RTL is not that of any commit.
- The slew limit of one SRAM data pin is exceeded by 3.4 ps; the release
  run from RTL must meet it.
