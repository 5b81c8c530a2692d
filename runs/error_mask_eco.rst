Error mask ECO: the change list
===============================

The error mask stage (``flow/eco_mask.tcl``, ``flow/eco_mask_route.tcl``,
``flow/eco_mask_db.tcl``) ran on both routed tops of the working build of
``d7e41bb`` (``make -j2 rebuild-levels NUM_THREADS=4``). The lists below are
the stage's own outputs for ``wab_top_error_mask``, copied unchanged from
``build/wab_top_error_mask/eco_mask/changes.txt``, ``rerouted.txt`` and
``timing.txt``. The change order's revision took the same spares and functions,
and its ``rerouted.txt`` is the same file byte for byte: 58 nets, 1,734.2 um
of wire on M2 to M7 and V1 to V6.

The first try left three shorts among the config logic's own cells between
the rerouted nets ``_07492_``, ``_07493_``, ``_07494_`` and ``net324``; the
second try took other copies of those terms where the base has them
(``excluded_nets.txt``) and routed clean. Sign-off's ``frozen`` check with
``base_layers`` passed on both revisions, so no cell was added, removed,
moved or resized: every cell below is a spare placed with the base.

Spares used
-----------

::

   Spares used: 34
     spare_c1_inv_4           INVx1_ASAP7_75t_R      inv    write_n_0        at (204.633, 165.105) um
     spare_c1_inv_3           INVx1_ASAP7_75t_R      inv    rst_inverted_1   at (204.471, 165.105) um
     spare_c1_inv_0           INVx1_ASAP7_75t_R      inv    data0_inverted_2 at (204.633, 164.835) um
     spare_c1_ao22_0          AO22x1_ASAP7_75t_R     ao22   hold_n_0         at (205.713, 165.105) um
     spare_c1_nor2_2          NOR2x1_ASAP7_75t_R     nor2   next_0           at (204.876, 165.105) um
     spare_c1_flop_0          SDFHx1_ASAP7_75t_L     flop   mask_0           at (207.117, 170.505) um
     spare_c1_inv_2           INVx1_ASAP7_75t_R      inv    mask_true_1      at (204.309, 165.105) um
     spare_c1_aoi22_0         AOI22x1_ASAP7_75t_R    aoi22  hold_n_1         at (206.226, 165.105) um
     spare_c1_nor2_1          NOR2x1_ASAP7_75t_R     nor2   next_1           at (205.200, 164.835) um
     spare_c1_flop_1          SDFHx1_ASAP7_75t_L     flop   mask_1           at (208.899, 169.965) um
     spare_c0_inv_0           INVx1_ASAP7_75t_R      inv    write_n_10       at (214.407, 165.105) um
     spare_c0_inv_1           INVx1_ASAP7_75t_R      inv    rst_inverted_11  at (214.569, 165.105) um
     spare_c0_ao22_0          AO22x1_ASAP7_75t_R     ao22   hold_n_2         at (215.109, 165.375) um
     spare_c0_nor2_2          NOR2x1_ASAP7_75t_R     nor2   next_2           at (214.974, 164.835) um
     spare_c0_flop_0          SDFHx1_ASAP7_75t_L     flop   mask_2           at (213.219, 163.485) um
     spare_c0_inv_2           INVx1_ASAP7_75t_R      inv    mask_true_3      at (214.731, 165.105) um
     spare_c0_aoi22_0         AOI22x1_ASAP7_75t_R    aoi22  hold_n_3         at (215.730, 165.105) um
     spare_c0_nor2_1          NOR2x1_ASAP7_75t_R     nor2   next_3           at (215.298, 165.105) um
     spare_c0_flop_1          SDFHx1_ASAP7_75t_L     flop   mask_3           at (212.679, 169.965) um
     spare_c0_nor2_0          NOR2x1_ASAP7_75t_R     nor2   register_10      at (215.406, 165.645) um
     spare_c0_inv_3           INVx1_ASAP7_75t_R      inv    line2_inverted_20 at (214.893, 165.105) um
     spare_c0_nand2_0         NAND2x1_ASAP7_75t_R    nand2  register_32      at (215.082, 165.645) um
     spare_c0_aoi21_0         AOI21x1_ASAP7_75t_R    nand2  register_72      at (215.352, 164.835) um
     spare_c1_nor2_0          NOR2x1_ASAP7_75t_R     nor2   register_two     at (204.876, 164.835) um
     spare_c0_inv_4           INVx1_ASAP7_75t_R      inv    register_two_n   at (215.055, 165.105) um
     spare_c1_aoi21_0         AOI21x1_ASAP7_75t_R    nor2   write            at (205.254, 165.105) um
     spare_c2_inv_0           INVx1_ASAP7_75t_R      inv    mask_true_gate_1 at (224.613, 165.105) um
     spare_c2_nor2_0          NOR2x1_ASAP7_75t_R     nor2   set_1            at (224.910, 164.835) um
     spare_c0_oai21_0         OAI21x1_ASAP7_75t_R    nand2  set_2            at (215.784, 164.835) um
     spare_c3_nand2_0         NAND2x1_ASAP7_75t_R    nand2  exclude_32_2     at (215.352, 155.115) um
     spare_c3_aoi21_0         AOI21x1_ASAP7_75t_R    aoi21  exclude_2        at (214.974, 154.845) um
     spare_c1_nand2_0         NAND2x1_ASAP7_75t_R    nand2  set_0            at (205.146, 165.375) um
     spare_c1_inv_1           INVx1_ASAP7_75t_R      inv    event_3          at (204.147, 165.105) um
     spare_c1_oai21_0         OAI21x1_ASAP7_75t_R    nand2  set_3            at (205.578, 164.835) um

Rerouted nets and the layers they touch
---------------------------------------

::

   net                                  wire um  layers
   _05980_                                 40.8  M2 M3 M4 M5 V1 V2 V3 V4
   _06080_                                  9.1  M2 M3 M4 V1 V2 V3
   _06727_                                 71.7  M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   _07490_                                112.7  M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   _07491_                                  4.4  M2 M3 M4 M5 V1 V2 V3 V4
   _07492_                                 24.2  M2 M3 M4 V1 V2 V3
   _07493_                                 22.6  M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   _07494_                                 19.0  M2 M3 M4 M5 V1 V2 V3 V4
   _07631_                                110.7  M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   error_mask_data0_inverted_2              1.2  M2 M3 V1 V2
   error_mask_event_3                       2.2  M2 M3 V1 V2
   error_mask_exclude_2                    26.7  M2 M3 M4 V1 V2 V3
   error_mask_exclude_32_2                  0.7  M2 M3 V1 V2
   error_mask_hold_n_0                      5.0  M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   error_mask_hold_n_1                      1.8  M2 M3 V1 V2
   error_mask_hold_n_2                      2.9  M2 M3 V1 V2
   error_mask_hold_n_3                      1.0  M2 M3 V1 V2
   error_mask_line2_inverted_20            11.7  M2 M3 M4 V1 V2 V3
   error_mask_mask_true_1                   5.5  M2 M3 V1 V2
   error_mask_mask_true_3                   1.4  M2 M3 V1 V2
   error_mask_next_0                        7.2  M2 M3 M4 V1 V2 V3
   error_mask_next_1                        8.5  M2 M3 V1 V2
   error_mask_next_2                        5.9  M2 M3 V1 V2
   error_mask_next_3                        8.2  M2 M3 V1 V2
   error_mask_q_1                           0.5  M2 M3 V1 V2
   error_mask_register_10                   1.0  M2 M3 V1 V2
   error_mask_register_32_n                15.0  M2 M3 V1 V2
   error_mask_register_72_n                12.5  M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   error_mask_register_two                 16.7  M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   error_mask_register_two_n               15.4  M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   error_mask_rst_inverted_1                1.4  M2 M3 V1 V2
   error_mask_rst_inverted_11               2.9  M2 M3 V1 V2
   error_mask_set_1                        31.9  M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   error_mask_set_n_0                      11.9  M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   error_mask_set_n_2                      28.1  M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   error_mask_set_n_3                      16.3  M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   error_mask_write                        17.1  M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   error_mask_write_n_0                     3.1  M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   error_mask_write_n_10                    1.8  M2 M3 M4 V1 V2 V3
   net16146                                43.5  M2 M3 M4 V1 V2 V3
   net24575                                63.6  M2 M3 M4 V1 V2 V3
   net24579                                67.3  M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   net25234                                93.5  M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   net25268                               106.3  M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   net9258                                 68.0  M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   net9276                                110.7  M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   net9279                                104.3  M2 M3 M4 M5 V1 V2 V3 V4
   net9763                                 68.6  M2 M3 M4 V1 V2 V3
   net9768                                108.9  M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   net9782                                 81.0  M2 M3 M4 M5 V1 V2 V3 V4
   spare_c0_flop_0_qn                      15.0  M2 M3 M4 V1 V2 V3
   spare_c0_flop_1_qn                      16.4  M2 M3 M4 M5 V1 V2 V3 V4
   spare_c0_lo                              2.6  M2 M3 V1 V2
   spare_c1_flop_0_qn                      10.7  M2 M3 M4 V1 V2 V3
   spare_c1_flop_1_qn                      31.6  M2 M3 M4 V1 V2 V3
   spare_c1_lo                              5.9  M2 M3 V1 V2
   spare_c2_lo                             28.2  M2 M3 M4 V1 V2 V3
   spare_c3_lo                             27.3  M2 M3 M4 V1 V2 V3

Error bits and mask flops, setup and hold in ps
-----------------------------------------------

On the flow's extraction and on sign-off's (``eco_mask_timing.tcl``);
"out" is the slack of the paths that leave each mask flop.

::

   extraction end          setup SS  setup FF   hold SS   hold FF  out, setup SS   out, hold FF
   flow       error_q[0]       47.3     377.5     225.9     128.0              -              -
   flow       error_q[1]       59.7     419.2     352.0     192.5              -              -
   flow       error_q[2]      104.6     444.9     278.0     149.3              -              -
   flow       error_q[3]      118.0     415.5     236.6     134.4              -              -
   flow       mask_q[0]         2.4     438.5     142.3      64.0          497.8           24.3
   flow       mask_q[1]        24.3     444.9     187.6      83.8          342.3           36.0
   flow       mask_q[2]        13.2     442.1     139.0      62.5          427.3           26.9
   flow       mask_q[3]        31.2     446.3     147.4      66.1          466.8           28.6
   signoff    error_q[0]       46.5     379.8     225.1     128.6              -              -
   signoff    error_q[1]       94.0     441.9     344.9     188.1              -              -
   signoff    error_q[2]      116.0     454.8     277.9     149.8              -              -
   signoff    error_q[3]      119.6     421.0     234.8     133.6              -              -
   signoff    mask_q[0]        37.7     461.4     137.5      61.7          497.8           23.6
   signoff    mask_q[1]        60.4     467.7     178.7      79.7          351.5           34.6
   signoff    mask_q[2]        48.2     465.1     134.4      60.4          427.2           26.2
   signoff    mask_q[3]        66.6     469.2     142.3      63.7          469.2           27.7
