===============================================================================
eco1-02: ECO 1 with held wires
===============================================================================

1. Run
======

After record eco1-01 the routing step of ECO 1 holds the wires that the
edit leaves, so that detailed routing cannot move them. The trials below
ran on the edit database of the same start (release-12's final database),
with six to eight threads beside other runs.

2. Trials
=========

The trials and what each showed are listed below.

.. table:: Trials of the held routing

   ===== =================================================== ==========================================================
   Trial Held                                                Result
   ===== =================================================== ==========================================================
   h1    Every wire, as fixed special wiring of its net      The first pass read 668 violations and the ninth 108, all
                                                             on Metal2 (92 shorts, 16 spacing) between new routes and
                                                             held wires beside the new pins (91 nets). The router then
                                                             stopped with signal 11 in ``updateDbAccessPoints``
   h2    As h1, the stored pin access cleared first          No stop, 108 violations left after nine passes. The router
                                                             had removed the held nets' regular wires
   h3    As h2, each wire detached during routing and        107 violations after 24 passes; 42 held nets were let go,
         attached again after; held nets in the violations   but the router stopped on DRT-0218 (guide not connected
         let go and routed again on their stored guides      to the design) for the nets let go
   h4    As h3, with guides from an incremental and then a   DRT-0218 again on the nets let go
         full global route of the free nets
   h5    Every wire but those with a shape within 10 um of   2,356 nets left free, 56,296 held; see section 3
         a cell on a touched net
   ===== =================================================== ==========================================================

The 4,247 Metal1 spacing violations that the router reads on release 1.2's
own wires (record eco1-01) did not appear in any trial, since they lie
between held wires.

3. Trial h5
===========

Trial h5 is the routing step of commit dbeddf5. Its first pass read 1,753
violations, and the passes after it 1,202, 1,178, 116, 50, 46, 46, 40, 40
and then 39 for every pass from the tenth on, at about four minutes a pass
with eight threads. The report of the twentieth pass holds 39 Metal2
spacing violations, most of them between a rerouted ``mean`` net and a
wire of the quantizer beside one of its old loads, for example:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:_069554_ net:u_quantizer.mean\[25\]
           bbox = (587.4200, 595.3400) - (587.6200, 595.4700) on Layer Metal2

The ``mean`` nets lose their whole wire in the edit, because a net whose
pins change is routed again in full, so every branch to the quantizer's
trial subtractors is routed anew among the densest logic of the block.

A sixth trial (h6, not committed) kept the wires of the ``mean`` nets and
address bits in the edit, so that only the branch to each new pin would be
routed. The routing step still found 128 nets without wires, so those
wires were gone after the edit's connections; why was not looked into. Its
passes read 1,718, 1,195, 1,173, 120, 49, 46, 46, 40 and 40, and it was
stopped after the ninth. The violations that stay are Metal2 spacing
between free wires and held ones near the quantizer and the parser, where
the router cannot move the held side; with every wire free (record
eco1-01) the same kind of violation cleared by moving about 880 nets.

4. Next
=======

The ECO's routing is not closed, and no trial reached a routed database
with held wires, so this record has no layout picture and no sign-off run. Two ways remain untried: letting go the held nets that
stay in violations, with guides that the router accepts (trials h3 and h4
stopped on DRT-0218), and routing with every wire free, then putting back
the old wire of every net that was moved but not touched, followed by a
check of the result by the sign-off deck.
