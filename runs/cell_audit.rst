Cell-list audit of run signoff-r12
==================================

``make audit`` (``scripts/cell_audit.py``), the ``cell_audit`` step of ``make
signoff`` in run signoff-r12, on closure-4's build (flow at 52afa81, ECO stage
at 9b254eb). It reads every netlist and database that the flow wrote
(synthesis and each stage), the ECO stage's input copy and output (``eco/``),
and the views' netlist. The commit it names is the checkout's head while the
step ran, which differs from 9b254eb only in documents. The report, as
written::

   Cell-list audit of commit c9860d1
   Approved list: 418 of the kit's 636 cells; SLVT share at most 32% of cells
   Every cell is checked against the list; the counts leave out macros, taps, fillers and decaps.
   
   file                                            cells off list     SLVT   share  verdict
   base/1_2_yosys.v                                71168        0    18880   26.5%  pass
   base/1_synth.odb                                71168        0    18880   26.5%  pass
   base/2_1_floorplan.odb                          71285        0    18843   26.4%  pass
   base/2_2_floorplan_macro.odb                    71285        0    18843   26.4%  pass
   base/2_3_floorplan_tapcell.odb                  71285        0    18843   26.4%  pass
   base/2_4_floorplan_pdn.odb                      71285        0    18843   26.4%  pass
   base/2_floorplan.odb                            71285        0    18843   26.4%  pass
   base/3_1_place_gp_skip_io.odb                   71285        0    18843   26.4%  pass
   base/3_2_place_iop.odb                          71285        0    18843   26.4%  pass
   base/3_3_place_gp.odb                           67160        0    13534   20.2%  pass
   base/3_4_place_resized.odb                      67168        0    13534   20.1%  pass
   base/3_5_place_dp.odb                           67168        0    13534   20.1%  pass
   base/3_place.odb                                67168        0    13534   20.1%  pass
   base/4_1_cts.odb                                74550        0    13834   18.6%  pass
   base/4_cts.odb                                  74550        0    13834   18.6%  pass
   base/5_1_grt.odb                                75198        0    13882   18.5%  pass
   base/5_2_route.odb                              75198        0    13882   18.5%  pass
   base/5_3_fillcell.odb                           75198        0    13882   18.5%  pass
   base/5_route.odb                                75198        0    13882   18.5%  pass
   base/6_1_fill.odb                               75198        0    13882   18.5%  pass
   base/6_final.odb                                75198        0    13882   18.5%  pass
   base/6_final.v                                  75198        0    13882   18.5%  pass
   eco/6_0_routed.odb                              75198        0    13882   18.5%  pass
   eco/6_1_fill.odb                                75198        0    13885   18.5%  pass
   eco/6_final.odb                                 75198        0    13885   18.5%  pass
   eco/6_final.v                                   75198        0    13885   18.5%  pass
   views/dstc.v                                    75198        0    13885   18.5%  pass
   cell audit: pass

Since release 1.2 the floorplan hook sets the approved list before the stock
step's timing repair, and so do the ECO and swap sessions, so no session that
can insert or resize cells runs without it. The audit reads the databases of
those sessions too (``2_1_floorplan.odb`` and ``eco/6_1_fill.odb``); it did not
find a cell outside the list before that change either, in closure-3.
