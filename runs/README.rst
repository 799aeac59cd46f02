===============================================================================
cotopaxi_unbd runs
===============================================================================

1. Run table
============

Every run that decided something is listed below, failed ones too, with the
stage it reached. WNS and TNS are func setup at the slow corner, hold is the
worst func hold slack at the fast corner, overflow is the global-route
overflow and area is the standard-cell area. Each run has a record in this
folder under its name.

.. table:: Runs

   ================ ========== ======= ========= ========== ========= ========== ========= ========== ===============================
   Run              Commit     Stage   WNS (ns)  TNS (ns)   Hold (ns) Overflow   DRC       Area (um2) Record
   ================ ========== ======= ========= ========== ========= ========== ========= ========== ===============================
   place-01         5eeb4c3+   place   -         -          -         -          -         909,476    place-01.rst
   place-02         f0065b5    place   +0.204    0.000      -0.222    -          -         917,034    place-02.rst
   place-03         f0065b5    place   +0.108    0.000      -0.237    -          -         917,831    place-03.rst
   place-04         f0065b5+   place   +0.108    0.000      -0.209    -          -         909,555    place-04.rst
   place-05         e3f5ccc    place   +0.205    0.000      -0.164    0          -         904,150    place-05.rst
   cts-01           e3f5ccc    cts     -0.014    -0.014     +0.024    -          -         1,049,126  cts-01.rst
   grt-01           e3f5ccc    grt     -0.343    -1.511     -0.268    0          -         1,055,326  grt-01.rst
   route-01         e3f5ccc    final   -1.495    -10.25     -0.110    0          0         1,055,424  route-01.rst
   place-06         aae3bb8    place   +0.054    0.000      -0.252    -          -         917,555    place-06.rst
   cts-02           8f31881    cts     -0.238    -0.238     +0.040    -          -         -          cts-02.rst
   release-01       0c3dbc8    route   +1.019    0.000      -0.431    0          0         -          release-01.rst
   release-02       2014e86    final   -0.297    -0.469     -0.105    0          0         -          release-02.rst
   eco-01           241826d    probe   -         -          -         -          -         -          eco-01.rst
   release-03       241826d+   final   -0.256    -0.380     -0.031    0          0         1,070,840  release-03.rst
   release-04       54532c2    final   -0.507    -2.048     +0.019    0          0         1,077,410  release-04.rst
   release-05       6958f7e    final   -0.261    -0.343     -0.041    0          0         1,078,770  release-05.rst
   release-06       c7c9b6e    final   -0.114    -0.114     +0.030    0          0         1,078,100  release-06.rst
   release-07       dce18b8    final   +0.101    0.000      +0.034    0          0         1,078,140  release-07.rst
   cts-03           4ca55e5+   cts     -0.055    -0.055     +0.033    -          -         -          cts-03.rst
   release-08       3536e16    final   +0.069    0.000      -0.003    0          0         1,070,783  release-08.rst
   exp10            5c1dc22    route   -         -          -         -          -         -          release-09.rst
   release-09       8241549    final   +0.032    0.000      +0.019    0          0         1,088,254  release-09.rst
   views-01         9bffee8    views   -         -          -         -          -         -          views-01.rst
   release-10       b229d6e    final   +0.179    0.000      +0.027    0          0         1,094,789  release-10.rst
   diag-01          b229d6e    probe   -         -          -         -          -         -          diag-01.rst
   tree-01          395e431+   grt     -0.368    -1.775     +0.023    0          -         -          tree-01.rst
   release-11       395e431    final   +0.180    0.000      +0.056    0          0         1,016,603  release-11.rst
   release-11b      25c317e    final   +0.180    0.000      +0.056    0          0         1,016,603  release-11b.rst
   tree-02          70e7ddc+   grt     -0.103    -0.428     +0.022    0          -         1,006,482  tree-02.rst
   release-12       b5e9af5    final   +0.162    0.000      +0.035    0          0         1,022,186  release-12.rst
   start-13         b65a3c9    final   +0.162    0.000      +0.035    0          0         1,022,186  eco1-01.rst
   eco1-01          86dcc87+   final   -0.017    -0.017     +0.051    -          0         -          eco1-01.rst
   eco1-02          dbeddf5    route   -         -          -         -          -         -          eco1-02.rst
   tracker-model-01 ab1c18e    model   -         -          -         -          -         -          tracker-model-01.rst
   bandpower-01     33bfe7a+   final   +0.096    0.000      +0.059    -          0         1,020,327  bandpower-01.rst
   fabric-reset-01  d337519+   rtl-sim -         -          -         -          -         -          tests/unit/fabric_reset/README.rst
   tracker-model-02 2d7cbd7    model   -         -          -         -          -         -          tracker-model-02.rst
   release-14       6c968b3+   final   +0.190    0.000      +0.093    0          0         1,023,372  release-14.rst
   tracker-rtl-01   d08d6b3    fplan   -         -          -         -          -         873,998    tracker-rtl-01.rst
   flat-probe-14    6c968b3+   probe   -         -          -         -          -         -          flat-probe-14.rst
   post-probe-14    6c968b3+   probe   -         -          -         -          -         -          post-probe-14.rst
   tracker-area-01  1d37f7e    fplan   -         -          -         -          -         786,639    tracker-area-01.rst
   tracker-grt-01   1d37f7e    grt     -0.002    -0.002     +0.019    0          -         -          tracker-grt-01.rst
   tracker-width-01 d08d6b3+   model   -         -          -         -          -         -          tracker-width-01.rst
   acquisition-01   20fd847    model   -         -          -         -          -         -          acquisition-01.rst
   tracker-area-02  735817a+   place   -         -          -         -          -         791,305    tracker-area-02.rst
   trial-15         4a5787b    final   +0.173    0.000      +0.056    0          10        1,077,300  trial-15.rst
   release-15       24143f5    final   +0.143    0.000      +0.052    0          0         1,093,064  release-15.rst
   acquisition-02   834bf95    model   -         -          -         -          -         -          acquisition-02.rst
   release-15b      45168ef    final   +0.143    0.000      +0.052    0          0         1,093,064  release-15b.rst
   acquisition-03   4f0a8a1+   model   -         -          -         -          -         -          acquisition-03.rst
   antenna-01       bcf881c    final   +0.222    0.000      +0.069    0          -         -          antenna-01.rst
   release-16       ecec71c    final   +0.209    0.000      +0.070    0          0         1,091,558  release-16.rst
   acquisition-04   5cefc9d+   model   -         -          -         -          -         -          acquisition-04.rst
   release-17       afd25fc    final   +0.165    0.000      +0.048    0          0         1,094,845  release-17.rst
   synth-area-01    5dfedbf    grt     -0.712    -7.170     +0.024    0          -         1,067,824  synth-area-01.rst
   acquisition-05   d6c24d3    place   +0.038    0.000      -0.168    -          -         997,920    acquisition-05.rst
   ================ ========== ======= ========= ========== ========= ========== ========= ========== ===============================

A dash marks a figure that the run did not measure. A commit followed by
``+`` means that the run read RTL from the work tree, ahead of that commit.
The ECO figures of release-01 and release-02 were computed with no wire
parasitics (record eco-01): release-01's row above holds such figures, and
release-02's row holds sign-off's. From release-03 on, the figures are
sign-off's, and ``+`` after release-03's commit means that the clone was
brought forward before its ECO stage (its record). Releases 04 to 07 began
from the routed databases of release-03 (04 to 06) or the ECO database of
release-06 (07), whose stage stamps matched. The row of cts-03 holds its
chosen tree (swap8), built from a scratch copy of ``flow/`` with one
change to the tree step, which commit 3536e16 then made.

The row of tree-02 holds its trial t4 at global route, a scratch clone of
70e7ddc with the guard that commit 07fe9a4 then made; its area is the
design area of the global-route report less the macros.

The row of tree-01 holds its trial c6 at global route, run from a scratch
clone whose tree stage differed from commit 395e431 in comments and in the
two port branches that the setup skew step now leaves alone.

start-13 is the rebuild of release 1.2's database from a clean clone of
b65a3c9 and its sign-off run, described in record eco1-01. The rows of
eco1-01 and eco1-02 are ECO 1 on release-12's final database.
eco1-01's WNS, TNS and hold are the flow's own timing of the ECO's final
database (the sign-off command read -0.016 ns), and its DRC is the router's
count. eco1-02 did not reach a final database (record eco1-02).

tracker-model-01 is a study of the tracker model's timing and
frequency loops at development commit ab1c18e, with no layout, and
tracker-model-02 its sequel at development commit 2d7cbd7, with the RTL,
the testbench and the floorplan stage of that RTL. Neither commit is in
this repository's history; the tracker files of the second landed in
d08d6b3, and tracker-rtl-01 is that RTL's bank tests, testbench and
floorplan stage, whose area is the synthesized standard-cell area.
post-probe-14 is the post stage of 0d935b3 on release-14's ECO database.
tracker-area-01 is the floorplan stage of the tracker bank with its state
shared between phases, at commit 1d37f7e, and tracker-grt-01 takes that
RTL through global route. tracker-width-01 is a study of narrower tracker
state in a working copy of the model. acquisition-01 is a study of peak
and tracker-loop variants in development copies of the model (commits
4e120b0 and 20fd847, outside this repository's history), two of whose
loop changes landed with their RTL, and tracker-area-02 the flow through
global placement of the RTL with those changes. trial-15 is the flow and
sign-off of 4a5787b, before those changes, which failed drc and clocks.
release-15 is release 1.5, one uninterrupted ``make signoff`` of 24143f5,
and release-15b the same of 45168ef, which rebuilt its layout and figures
with every own check run.
acquisition-02 is a study of a tracker change and of plateau and drift-line
rules on the development branches ``dev/tracker-acquisition`` (its row's
commit) and ``dev/plateau-peak``, which are not in this repository.
acquisition-03 is a study of tracker-loop variants in copies of the model,
whose sign test of the halved drift step landed with its RTL after 4f0a8a1.
antenna-01 is the flow of bcf881c to its GDS, stopped in the sign-off run,
and the stricter antenna check on that GDS; its WNS and hold are the flow's
own figures of the final database. release-16 is release 1.6, one
uninterrupted ``make signoff`` of ecec71c, with a diode at each SRAM pin.
acquisition-04 is a study of tracker-loop variants and of peak and
drift-line rules in copies of the model, whose pair error in track landed
with its RTL in b2a785e.
flat-probe-14 is
the flat timing check on a copy of release-14's final
database from which the place stage's new step removed the unloaded
buffer.
release-14 is release 1.4; its stages up to the ECO ran from d8656d1 and
the clone was brought forward to 6c968b3 during the run (its record,
section 1). bandpower-01 is release 1.2's flow on release 1.2's RTL with the
band power registers only; its WNS and hold are sign-off's. fabric-reset-01 is
the RTL simulation of records around reset releases whose figures the
interface specification and the integration notes quote; its record is the
README of ``tests/unit/fabric_reset``.
release-17 is release 1.7, one make signoff on a clean clone of afd25fc.
acquisition-05 is a study of the tracker loops with the placement of its
RTL on a copy; its area is the design area of the placement report less
the macros.
synth-area-01 is the flow to global route with the Brent-Kung adder map
of the synthesis on a clean clone of 5dfedbf (its placement also ran on a
copy of afd25fc with the change); its area is the design area of the
global-route report less the macros.
