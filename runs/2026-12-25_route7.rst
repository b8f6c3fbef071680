.. ===========================================================================
.. 2026-12-25_route7.rst : kept uncross adders, stopped in the ECO's router
.. ===========================================================================

==============================================================
Run record: the kept uncross adders, stopped in the ECO router
==============================================================

1. Run
======

``make signoff NUM_CORES=12`` was started once, at 21:56 on 2026-12-24,
on a clean clone of commit ``8553e39`` with an empty build folder. It took
the RTL with every uncross add as a kept Kogge-Stone adder (the cause of
run route6's setup miss) from synthesis through the base flow. The ECO of
this commit still ran the repair and the router in one OpenROAD session.
The machine was shut down at about 01:45 on 2026-12-25, while the ECO's
detailed route ran, and the run and its build folder were lost. The
figures below were copied from the run's log while it ran; no sign-off,
measurement or hand-off view was made, and there is no layout picture.

2. Results
==========

==================================  ====================================
Figure                              route7
==================================  ====================================
RTL                                 ``8553e39``
Synthesized cells                   183,910 (kept adder modules counted)
Synthesized area                    44,777 um2
Outline check at this synthesis     50.4% of the fixed core
Strap keep-outs, taps moved         112, 418
Global placement                    19 min
Placement setup WNS, TNS            -4.67 ps, -11.2 ps (ideal clocks)
Hold buffers after the tree         4,291
After the tree and its repair       setup -0.8 ps, hold +0.7 ps
Global route                        48 min, peak 6.2 GB, no overflow
Global-route usage                  M2 37.9%, M3 28.6%
Global route, before repair         setup -52.5 ps, hold -17.3 ps
Global route, after repair          setup -0.4 ps, hold -15.4 ps
Global-route hold buffers           1,334, and 107 at scan inputs
Detailed route                      79 min (router 73 min), 37.1 GB
Router violations by iteration      60,395, 8,630, 5,684, 156, 11, 0
Routed setup WNS, TNS               -40.2 ps (96 endpoints), -938.8 ps
Routed hold WNS                     -21.0 ps (14 endpoints)
ECO repair                          144 resized, 262 hold buffers
ECO repair estimate                 setup +10.2 ps, hold +10.0 ps
ECO nets rewired                    869
==================================  ====================================

The placement figures are those of the trial placement of the same RTL,
to the hundredth of a picosecond. Global-route usage is the share of each
layer's capacity.

3. Diagnosis
============

The kept adders removed route6's miss at its cause: the uncross engine's
running-sum stages no longer appear among the worst paths, and the placed
WNS went from -48.5 ps (route6) to -4.7 ps.

The routed worst setup path runs from ``u_ingress.descriptor_instrument[1]``
to ``u_ingress.close_reference[5]``. It is wire and skew, not depth: a
placement buffer on the path takes 130 ps on a long net, and the launching
register sits on clock tap 2 (arrival 629 ps) while the capturing one sits
on tap 4 (519 ps), about 110 ps of skew against the path. The worst hold
path runs from ``scan_in[3]`` to the SI pin of
``g_bank[2].apply_quantity[15]`` at FF, the scan-input class that the base
flow repairs at global route with a margin. The hold repair at global route
left -15.4 ps, and the routed report -21.0 ps; the cause was not examined
before the run was lost.

The ECO repaired both classes on its estimate (setup +10.2 ps, hold
+10.0 ps, no violating endpoint). Its first detailed route stopped with
``DRT-1231`` on the SE pin of ``u_uncross.out_record[17]$_DFF_P_``, which
no repair had touched: review row P5 recurred once in three ECO routes.
The ECO's fallback removed the wires of that pin's net and started the
router again, and the machine was shut down during that second route, so
whether the fallback recovers was not seen. Whether the pin lies under an
M7 strap was not checked.
