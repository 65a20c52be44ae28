Cell-list audit of run closure-3
================================

``make audit`` (``scripts/cell_audit.py``), the ``cell_audit`` step of ``make
signoff`` in run closure-3, on the clean clone at commit f2d6548. It reads every
netlist and database that the flow wrote (synthesis and each stage), the ECO
stage's input copy and output (``eco/``), and the views' netlist. The report,
as written::

   Cell-list audit of commit f2d6548
   Approved list: 418 of the kit's 636 cells; SLVT share at most 32% of cells
   Every cell is checked against the list; the counts leave out macros, taps, fillers and decaps.
   
   file                                            cells off list     SLVT   share  verdict
   base/1_2_yosys.v                                70384        0    19280   27.4%  pass
   base/1_synth.odb                                70384        0    19280   27.4%  pass
   base/2_1_floorplan.odb                          70500        0    19243   27.3%  pass
   base/2_2_floorplan_macro.odb                    70500        0    19243   27.3%  pass
   base/2_3_floorplan_tapcell.odb                  70500        0    19243   27.3%  pass
   base/2_4_floorplan_pdn.odb                      70500        0    19243   27.3%  pass
   base/2_floorplan.odb                            70500        0    19243   27.3%  pass
   base/3_1_place_gp_skip_io.odb                   70500        0    19243   27.3%  pass
   base/3_2_place_iop.odb                          70500        0    19243   27.3%  pass
   base/3_3_place_gp.odb                           66529        0    13977   21.0%  pass
   base/3_4_place_resized.odb                      66535        0    13977   21.0%  pass
   base/3_5_place_dp.odb                           66535        0    13977   21.0%  pass
   base/3_place.odb                                66535        0    13977   21.0%  pass
   base/4_1_cts.odb                                74546        0    14233   19.1%  pass
   base/4_cts.odb                                  74546        0    14233   19.1%  pass
   base/5_1_grt.odb                                75226        0    14247   18.9%  pass
   base/5_2_route.odb                              75226        0    14247   18.9%  pass
   base/5_3_fillcell.odb                           75226        0    14247   18.9%  pass
   base/5_route.odb                                75226        0    14247   18.9%  pass
   base/6_1_fill.odb                               75226        0    14247   18.9%  pass
   base/6_final.odb                                75226        0    14247   18.9%  pass
   base/6_final.v                                  75226        0    14247   18.9%  pass
   eco/6_0_routed.odb                              75226        0    14247   18.9%  pass
   eco/6_1_fill.odb                                75226        0    14248   18.9%  pass
   eco/6_final.odb                                 75226        0    14248   18.9%  pass
   eco/6_final.v                                   75226        0    14248   18.9%  pass
   views/dstc.v                                    75226        0    14248   18.9%  pass
   cell audit: pass

The SLVT share is highest after synthesis (27.4%). At global placement the
cell count falls by about 4,000 and the SLVT count by about 5,300, as the
timing-driven placement's repair reworks the netlist, and the tree and later
repairs add cells that are mostly not SLVT, so the final database has 18.9%.
The ECO swapped one buffer to SLVT (14,247 to 14,248). Every file is under
the 32% bar and holds no cell off the approved list.
