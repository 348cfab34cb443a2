==================
oita_ifp pin order
==================

.. note::

   This table is generated from the routed LEF of the hand-off by
   ``scripts/pin_order.py`` (``make pin-order``). Edit the script, not the table.

The routed ``oita_ifp`` is 242.784 um wide and 303.480 um tall and has
687 signal pins. A pin's position is the centre of its shape along
the edge, measured from the south-west corner of the outline, so it is the
y coordinate on the west and east edges and the x coordinate on the north and
south edges. Order counts the pins of each edge from 1 in the same direction.


Edges
=====

=====  ====  ======  =========  ========
Edge   Pins  Layers  First, um  Last, um
=====  ====  ======  =========  ========
west   292   M4      37.068     266.508
east   300   M4      2.604      300.780
north  48    M5      149.196    169.932
south  47    M5      62.412     138.732
=====  ====  ======  =========  ========


Pins
====

==============  =====  =====  ============  =====
Pin             Edge   Layer  Position, um  Order
==============  =====  =====  ============  =====
rx_rst_n_3      west   M4     37.068        1
rx_clk_3        west   M4     37.356        2
rx_valid_3      west   M4     38.796        3
rx_sop_3        west   M4     40.044        4
rx_err_3        west   M4     41.388        5
rx_eop_3        west   M4     41.772        6
rx_empty_3[0]   west   M4     41.964        7
rx_empty_3[1]   west   M4     43.404        8
rx_empty_3[2]   west   M4     43.500        9
rx_data_3[23]   west   M4     43.596        10
rx_data_3[56]   west   M4     43.692        11
rx_data_3[21]   west   M4     44.364        12
rx_data_3[22]   west   M4     44.940        13
rx_data_3[54]   west   M4     45.900        14
rx_data_3[27]   west   M4     46.092        15
rx_data_3[47]   west   M4     47.532        16
rx_data_3[55]   west   M4     47.628        17
rx_data_3[59]   west   M4     47.724        18
rx_data_3[28]   west   M4     47.820        19
rx_data_3[12]   west   M4     48.204        20
rx_data_3[43]   west   M4     48.972        21
rx_data_3[29]   west   M4     49.260        22
rx_data_3[60]   west   M4     49.356        23
rx_data_3[44]   west   M4     49.932        24
rx_data_3[61]   west   M4     50.220        25
rx_data_3[40]   west   M4     50.508        26
rx_data_3[1]    west   M4     51.084        27
rx_data_3[31]   west   M4     51.276        28
rx_data_3[53]   west   M4     51.372        29
rx_data_3[33]   west   M4     51.948        30
rx_data_3[62]   west   M4     52.140        31
rx_data_3[34]   west   M4     52.236        32
rx_data_3[30]   west   M4     53.100        33
rx_data_3[26]   west   M4     53.388        34
rx_data_3[58]   west   M4     53.580        35
rx_data_3[46]   west   M4     53.868        36
rx_data_3[45]   west   M4     54.060        37
rx_data_3[52]   west   M4     54.156        38
rx_data_3[32]   west   M4     54.252        39
rx_data_3[57]   west   M4     54.348        40
rx_data_3[0]    west   M4     54.444        41
rx_data_3[63]   west   M4     55.404        42
rx_data_3[15]   west   M4     55.788        43
rx_data_3[41]   west   M4     56.172        44
rx_data_3[50]   west   M4     60.300        45
rx_data_3[25]   west   M4     60.396        46
rx_data_3[42]   west   M4     60.492        47
rx_data_3[19]   west   M4     60.588        48
rx_data_3[17]   west   M4     60.684        49
rx_data_3[37]   west   M4     60.780        50
rx_data_3[14]   west   M4     60.876        51
rx_data_3[8]    west   M4     60.972        52
rx_data_3[36]   west   M4     61.068        53
rx_data_3[49]   west   M4     61.164        54
rx_data_3[13]   west   M4     61.260        55
rx_data_3[18]   west   M4     61.356        56
rx_data_3[35]   west   M4     61.452        57
rx_data_3[51]   west   M4     61.548        58
rx_data_3[2]    west   M4     61.644        59
rx_data_3[16]   west   M4     61.740        60
rx_data_3[11]   west   M4     61.836        61
rx_data_3[24]   west   M4     61.932        62
rx_data_3[20]   west   M4     62.028        63
rx_data_3[6]    west   M4     62.124        64
rx_data_3[38]   west   M4     62.508        65
rx_data_3[39]   west   M4     62.604        66
rx_data_3[3]    west   M4     62.892        67
rx_data_3[10]   west   M4     62.988        68
rx_data_3[48]   west   M4     63.084        69
rx_data_3[4]    west   M4     63.180        70
rx_data_3[5]    west   M4     63.276        71
rx_data_3[9]    west   M4     63.372        72
rx_data_3[7]    west   M4     63.468        73
rx_clk_2        west   M4     68.076        74
rx_data_2[33]   west   M4     68.172        75
rx_data_2[41]   west   M4     68.268        76
rx_data_2[47]   west   M4     68.364        77
rx_data_2[32]   west   M4     68.460        78
rx_data_2[36]   west   M4     68.556        79
rx_data_2[50]   west   M4     68.652        80
rx_data_2[13]   west   M4     68.748        81
rx_data_2[37]   west   M4     68.844        82
rx_data_2[46]   west   M4     68.940        83
rx_data_2[3]    west   M4     69.036        84
rx_data_2[16]   west   M4     69.132        85
rx_data_2[5]    west   M4     69.228        86
rx_data_2[30]   west   M4     69.324        87
rx_data_2[48]   west   M4     69.420        88
rx_data_2[11]   west   M4     69.516        89
rx_data_2[34]   west   M4     69.612        90
rx_data_2[57]   west   M4     69.708        91
rx_data_2[14]   west   M4     69.804        92
rx_data_2[53]   west   M4     69.900        93
rx_data_2[20]   west   M4     69.996        94
rx_data_2[63]   west   M4     70.092        95
rx_data_2[4]    west   M4     70.188        96
rx_data_2[31]   west   M4     70.284        97
rx_data_2[10]   west   M4     70.380        98
rx_data_2[49]   west   M4     70.476        99
rx_data_2[2]    west   M4     70.572        100
rx_data_2[17]   west   M4     70.668        101
rx_data_2[0]    west   M4     70.764        102
rx_data_2[6]    west   M4     70.860        103
rx_data_2[38]   west   M4     70.956        104
rx_data_2[51]   west   M4     71.052        105
rx_data_2[24]   west   M4     71.148        106
rx_data_2[55]   west   M4     71.244        107
rx_data_2[18]   west   M4     71.340        108
rx_data_2[25]   west   M4     71.436        109
rx_data_2[52]   west   M4     71.532        110
rx_data_2[35]   west   M4     71.628        111
rx_data_2[45]   west   M4     71.724        112
rx_data_2[15]   west   M4     71.820        113
rx_data_2[19]   west   M4     71.916        114
rx_data_2[61]   west   M4     72.012        115
rx_data_2[58]   west   M4     72.108        116
rx_data_2[26]   west   M4     72.204        117
rx_data_2[1]    west   M4     72.300        118
rx_data_2[42]   west   M4     72.396        119
rx_data_2[39]   west   M4     72.492        120
rx_data_2[44]   west   M4     72.588        121
rx_data_2[29]   west   M4     72.684        122
rx_data_2[62]   west   M4     72.780        123
rx_data_2[28]   west   M4     72.876        124
rx_data_2[40]   west   M4     72.972        125
rx_data_2[12]   west   M4     73.068        126
rx_data_2[60]   west   M4     73.164        127
rx_data_2[43]   west   M4     73.260        128
rx_data_2[27]   west   M4     73.356        129
rx_data_2[22]   west   M4     73.452        130
rx_data_2[54]   west   M4     73.548        131
rx_data_2[59]   west   M4     73.644        132
rx_data_2[21]   west   M4     73.740        133
rx_data_2[56]   west   M4     73.836        134
rx_data_2[23]   west   M4     73.932        135
rx_data_2[8]    west   M4     74.028        136
rx_data_2[9]    west   M4     74.124        137
rx_empty_2[0]   west   M4     74.220        138
rx_empty_2[1]   west   M4     74.316        139
rx_empty_2[2]   west   M4     74.412        140
rx_eop_2        west   M4     74.508        141
rx_err_2        west   M4     74.604        142
rx_rst_n_2      west   M4     74.700        143
rx_sop_2        west   M4     74.796        144
rx_valid_2      west   M4     74.892        145
rx_data_2[7]    west   M4     74.988        146
rx_clk_1        west   M4     228.492       147
rx_data_1[45]   west   M4     228.588       148
rx_data_1[29]   west   M4     228.684       149
rx_data_1[39]   west   M4     228.780       150
rx_data_1[31]   west   M4     228.876       151
rx_data_1[24]   west   M4     228.972       152
rx_empty_1[0]   west   M4     229.068       153
rx_data_1[37]   west   M4     229.164       154
rx_data_1[32]   west   M4     229.260       155
rx_data_1[28]   west   M4     229.356       156
rx_data_1[1]    west   M4     229.452       157
rx_data_1[20]   west   M4     229.548       158
rx_data_1[17]   west   M4     229.644       159
rx_data_1[13]   west   M4     229.740       160
rx_data_1[0]    west   M4     229.836       161
rx_err_1        west   M4     229.932       162
rx_data_1[59]   west   M4     230.028       163
rx_data_1[6]    west   M4     230.124       164
rx_data_1[60]   west   M4     230.220       165
rx_data_1[57]   west   M4     230.316       166
rx_data_1[53]   west   M4     230.412       167
rx_data_1[50]   west   M4     230.508       168
rx_data_1[48]   west   M4     230.604       169
rx_data_1[16]   west   M4     230.700       170
rx_data_1[42]   west   M4     230.796       171
rx_data_1[3]    west   M4     230.892       172
rx_data_1[15]   west   M4     230.988       173
rx_data_1[34]   west   M4     231.084       174
rx_empty_1[1]   west   M4     231.180       175
rx_data_1[62]   west   M4     231.276       176
rx_data_1[26]   west   M4     231.372       177
rx_data_1[23]   west   M4     231.468       178
rx_data_1[61]   west   M4     231.564       179
rx_data_1[18]   west   M4     231.660       180
rx_eop_1        west   M4     231.756       181
rx_data_1[12]   west   M4     231.852       182
rx_data_1[49]   west   M4     231.948       183
rx_sop_1        west   M4     232.044       184
rx_data_1[43]   west   M4     232.140       185
rx_empty_1[2]   west   M4     232.236       186
rx_data_1[38]   west   M4     232.332       187
rx_data_1[8]    west   M4     232.428       188
rx_data_1[56]   west   M4     232.524       189
rx_data_1[40]   west   M4     232.620       190
rx_data_1[27]   west   M4     232.716       191
rx_data_1[4]    west   M4     232.812       192
rx_data_1[21]   west   M4     232.908       193
rx_data_1[55]   west   M4     233.004       194
rx_data_1[10]   west   M4     233.100       195
rx_data_1[51]   west   M4     233.196       196
rx_data_1[36]   west   M4     233.292       197
rx_valid_1      west   M4     233.388       198
rx_data_1[46]   west   M4     233.484       199
rx_data_1[44]   west   M4     233.580       200
rx_data_1[7]    west   M4     233.676       201
rx_data_1[9]    west   M4     233.772       202
rx_data_1[25]   west   M4     233.868       203
rx_data_1[30]   west   M4     233.964       204
rx_data_1[35]   west   M4     234.060       205
rx_data_1[33]   west   M4     234.156       206
rx_data_1[47]   west   M4     234.252       207
rx_data_1[2]    west   M4     234.348       208
rx_data_1[11]   west   M4     234.444       209
rx_data_1[5]    west   M4     234.540       210
rx_data_1[14]   west   M4     234.636       211
rx_data_1[22]   west   M4     234.732       212
rx_data_1[54]   west   M4     234.828       213
rx_data_1[19]   west   M4     234.924       214
rx_data_1[52]   west   M4     235.020       215
rx_rst_n_1      west   M4     235.116       216
rx_data_1[41]   west   M4     235.212       217
rx_data_1[63]   west   M4     235.308       218
rx_data_1[58]   west   M4     235.404       219
rx_data_0[7]    west   M4     240.108       220
rx_data_0[9]    west   M4     240.204       221
rx_data_0[5]    west   M4     240.300       222
rx_data_0[4]    west   M4     240.396       223
rx_data_0[48]   west   M4     240.492       224
rx_data_0[10]   west   M4     240.588       225
rx_data_0[3]    west   M4     240.684       226
rx_data_0[39]   west   M4     240.972       227
rx_data_0[38]   west   M4     241.068       228
rx_data_0[6]    west   M4     241.452       229
rx_data_0[20]   west   M4     241.548       230
rx_data_0[24]   west   M4     241.644       231
rx_data_0[11]   west   M4     241.740       232
rx_data_0[16]   west   M4     241.836       233
rx_data_0[2]    west   M4     241.932       234
rx_data_0[51]   west   M4     242.028       235
rx_data_0[35]   west   M4     242.124       236
rx_data_0[18]   west   M4     242.220       237
rx_data_0[13]   west   M4     242.316       238
rx_data_0[49]   west   M4     242.412       239
rx_data_0[36]   west   M4     242.508       240
rx_data_0[8]    west   M4     242.604       241
rx_data_0[14]   west   M4     242.700       242
rx_data_0[37]   west   M4     242.796       243
rx_data_0[17]   west   M4     242.892       244
rx_data_0[19]   west   M4     242.988       245
rx_data_0[42]   west   M4     243.084       246
rx_data_0[25]   west   M4     243.180       247
rx_data_0[50]   west   M4     243.276       248
rx_data_0[15]   west   M4     244.716       249
rx_data_0[41]   west   M4     244.812       250
rx_data_0[63]   west   M4     248.172       251
rx_data_0[0]    west   M4     249.132       252
rx_data_0[57]   west   M4     249.228       253
rx_data_0[32]   west   M4     249.324       254
rx_data_0[52]   west   M4     249.420       255
rx_data_0[45]   west   M4     249.516       256
rx_data_0[46]   west   M4     249.708       257
rx_data_0[58]   west   M4     249.996       258
rx_data_0[26]   west   M4     250.188       259
rx_data_0[30]   west   M4     250.476       260
rx_data_0[34]   west   M4     251.340       261
rx_data_0[62]   west   M4     251.436       262
rx_data_0[33]   west   M4     251.628       263
rx_data_0[53]   west   M4     252.204       264
rx_data_0[31]   west   M4     252.300       265
rx_data_0[1]    west   M4     252.492       266
rx_data_0[40]   west   M4     253.068       267
rx_data_0[61]   west   M4     253.356       268
rx_data_0[44]   west   M4     253.644       269
rx_data_0[60]   west   M4     254.220       270
rx_data_0[29]   west   M4     254.316       271
rx_data_0[43]   west   M4     254.604       272
rx_data_0[12]   west   M4     255.372       273
rx_data_0[28]   west   M4     255.756       274
rx_data_0[59]   west   M4     255.852       275
rx_data_0[55]   west   M4     255.948       276
rx_data_0[47]   west   M4     256.044       277
rx_data_0[27]   west   M4     257.484       278
rx_data_0[54]   west   M4     257.676       279
rx_data_0[22]   west   M4     258.636       280
rx_data_0[21]   west   M4     259.212       281
rx_data_0[56]   west   M4     259.884       282
rx_data_0[23]   west   M4     259.980       283
rx_empty_0[2]   west   M4     260.076       284
rx_empty_0[1]   west   M4     260.172       285
rx_empty_0[0]   west   M4     261.612       286
rx_eop_0        west   M4     261.804       287
rx_err_0        west   M4     262.188       288
rx_sop_0        west   M4     263.532       289
rx_valid_0      west   M4     264.780       290
rx_clk_0        west   M4     266.124       291
rx_rst_n_0      west   M4     266.508       292
tx_data_2[12]   east   M4     2.604         1
tx_data_2[14]   east   M4     2.700         2
tx_data_2[15]   east   M4     2.796         3
tx_data_2[18]   east   M4     2.892         4
tx_data_2[3]    east   M4     2.988         5
tx_desc_2[31]   east   M4     3.084         6
tx_data_2[19]   east   M4     3.180         7
tx_desc_2[23]   east   M4     3.276         8
tx_data_2[20]   east   M4     3.372         9
tx_data_2[2]    east   M4     3.468         10
tx_desc_2[27]   east   M4     3.564         11
tx_data_2[21]   east   M4     3.660         12
tx_data_2[8]    east   M4     3.756         13
tx_data_2[9]    east   M4     3.852         14
tx_desc_2[11]   east   M4     3.948         15
tx_desc_2[13]   east   M4     4.044         16
tx_desc_2[15]   east   M4     4.140         17
tx_desc_2[30]   east   M4     4.236         18
tx_desc_2[4]    east   M4     4.332         19
tx_desc_2[5]    east   M4     4.428         20
tx_desc_2[6]    east   M4     4.524         21
tx_data_2[10]   east   M4     4.620         22
tx_desc_2[29]   east   M4     4.908         23
tx_data_2[16]   east   M4     5.004         24
tx_desc_2[12]   east   M4     5.100         25
tx_desc_2[7]    east   M4     5.196         26
tx_data_2[1]    east   M4     5.292         27
tx_desc_2[9]    east   M4     5.388         28
tx_desc_2[3]    east   M4     5.484         29
tx_desc_2[25]   east   M4     5.580         30
tx_desc_2[21]   east   M4     5.676         31
tx_desc_2[16]   east   M4     5.772         32
tx_desc_2[8]    east   M4     5.868         33
tx_data_2[7]    east   M4     5.964         34
tx_desc_2[26]   east   M4     6.060         35
tx_empty_2[0]   east   M4     6.156         36
tx_desc_2[22]   east   M4     6.252         37
tx_desc_2[20]   east   M4     6.348         38
tx_desc_2[28]   east   M4     6.444         39
tx_data_2[28]   east   M4     6.540         40
tx_desc_2[24]   east   M4     6.636         41
tx_desc_2[32]   east   M4     6.732         42
tx_desc_2[1]    east   M4     6.828         43
tx_desc_2[14]   east   M4     6.924         44
tx_desc_2[0]    east   M4     7.020         45
tx_desc_2[2]    east   M4     7.116         46
tx_data_2[6]    east   M4     7.212         47
tx_desc_2[10]   east   M4     7.308         48
tx_data_2[23]   east   M4     11.148        49
tx_empty_2[1]   east   M4     11.628        50
tx_sop_2        east   M4     11.820        51
tx_desc_2[18]   east   M4     12.108        52
tx_data_2[0]    east   M4     12.300        53
tx_desc_2[17]   east   M4     12.492        54
tx_data_2[29]   east   M4     12.588        55
tx_desc_2[19]   east   M4     12.684        56
tx_data_2[27]   east   M4     13.644        57
tx_data_2[31]   east   M4     14.700        58
tx_data_2[30]   east   M4     14.796        59
tx_status_2[0]  east   M4     15.180        60
tx_data_2[24]   east   M4     15.468        61
tx_status_2[4]  east   M4     15.564        62
tx_status_2[2]  east   M4     15.852        63
tx_status_2[1]  east   M4     15.948        64
tx_data_2[17]   east   M4     16.716        65
tx_status_2[3]  east   M4     17.196        66
tx_eop_2        east   M4     17.484        67
tx_data_2[26]   east   M4     18.156        68
tx_data_2[4]    east   M4     18.252        69
tx_data_2[22]   east   M4     19.020        70
tx_data_2[5]    east   M4     19.404        71
tx_data_2[11]   east   M4     19.596        72
tx_valid_2      east   M4     20.268        73
tx_data_2[25]   east   M4     20.844        74
tx_data_2[13]   east   M4     25.356        75
tx_desc_3[2]    east   M4     68.076        76
tx_desc_3[24]   east   M4     68.172        77
tx_desc_3[26]   east   M4     68.268        78
tx_valid_3      east   M4     68.364        79
tx_desc_3[31]   east   M4     68.460        80
tx_data_3[14]   east   M4     68.556        81
tx_desc_3[3]    east   M4     68.652        82
tx_data_3[23]   east   M4     68.748        83
tx_empty_3[1]   east   M4     68.844        84
tx_desc_3[0]    east   M4     68.940        85
tx_data_3[11]   east   M4     69.036        86
tx_data_3[30]   east   M4     69.132        87
tx_sop_3        east   M4     69.228        88
tx_data_3[5]    east   M4     69.324        89
tx_desc_3[5]    east   M4     69.420        90
tx_data_3[17]   east   M4     69.516        91
tx_data_3[22]   east   M4     69.612        92
tx_desc_3[12]   east   M4     69.708        93
tx_desc_3[20]   east   M4     69.804        94
tx_desc_3[16]   east   M4     69.900        95
tx_desc_3[18]   east   M4     69.996        96
tx_data_3[28]   east   M4     70.092        97
tx_desc_3[21]   east   M4     70.188        98
tx_desc_3[23]   east   M4     70.284        99
tx_data_3[15]   east   M4     70.380        100
tx_desc_3[7]    east   M4     70.476        101
tx_desc_3[10]   east   M4     70.572        102
tx_desc_3[30]   east   M4     70.668        103
tx_data_3[26]   east   M4     70.764        104
tx_desc_3[4]    east   M4     70.860        105
tx_data_3[31]   east   M4     70.956        106
tx_data_3[18]   east   M4     71.052        107
tx_data_3[8]    east   M4     71.148        108
tx_eop_3        east   M4     71.244        109
tx_desc_3[13]   east   M4     71.340        110
tx_status_3[2]  east   M4     71.436        111
tx_desc_3[19]   east   M4     71.532        112
tx_data_3[10]   east   M4     71.628        113
tx_data_3[13]   east   M4     71.724        114
tx_desc_3[28]   east   M4     71.820        115
tx_data_3[19]   east   M4     71.916        116
tx_data_3[21]   east   M4     72.012        117
tx_data_3[24]   east   M4     72.108        118
tx_data_3[27]   east   M4     72.204        119
tx_data_3[2]    east   M4     72.300        120
tx_data_3[3]    east   M4     72.396        121
tx_status_3[1]  east   M4     72.492        122
tx_data_3[9]    east   M4     72.588        123
tx_desc_3[11]   east   M4     72.684        124
tx_desc_3[14]   east   M4     72.780        125
tx_desc_3[17]   east   M4     72.876        126
tx_desc_3[1]    east   M4     72.972        127
tx_desc_3[22]   east   M4     73.068        128
tx_desc_3[25]   east   M4     73.164        129
tx_desc_3[29]   east   M4     73.260        130
tx_desc_3[32]   east   M4     73.356        131
tx_desc_3[6]    east   M4     73.452        132
tx_empty_3[0]   east   M4     73.548        133
tx_status_3[0]  east   M4     73.644        134
tx_status_3[4]  east   M4     73.740        135
tx_data_3[12]   east   M4     73.836        136
tx_data_3[16]   east   M4     73.932        137
tx_data_3[20]   east   M4     74.028        138
tx_data_3[1]    east   M4     74.124        139
tx_data_3[29]   east   M4     74.220        140
tx_data_3[4]    east   M4     74.316        141
tx_desc_3[27]   east   M4     74.412        142
tx_desc_3[8]    east   M4     74.508        143
tx_status_3[3]  east   M4     74.604        144
tx_data_3[25]   east   M4     74.700        145
tx_data_3[6]    east   M4     74.796        146
tx_desc_3[15]   east   M4     74.892        147
tx_desc_3[9]    east   M4     74.988        148
tx_data_3[7]    east   M4     75.084        149
tx_data_3[0]    east   M4     75.180        150
tx_desc_0[7]    east   M4     228.300       151
tx_valid_0      east   M4     228.396       152
tx_status_0[4]  east   M4     228.492       153
tx_status_0[3]  east   M4     228.588       154
tx_status_0[2]  east   M4     228.684       155
tx_status_0[1]  east   M4     228.780       156
tx_status_0[0]  east   M4     228.876       157
tx_sop_0        east   M4     228.972       158
tx_eop_0        east   M4     229.068       159
tx_empty_0[1]   east   M4     229.164       160
tx_empty_0[0]   east   M4     229.260       161
tx_desc_0[9]    east   M4     229.356       162
tx_desc_0[8]    east   M4     229.452       163
tx_data_0[12]   east   M4     229.548       164
tx_data_0[14]   east   M4     229.644       165
tx_data_0[15]   east   M4     229.740       166
tx_desc_0[31]   east   M4     229.836       167
tx_desc_0[6]    east   M4     229.932       168
tx_data_0[2]    east   M4     230.028       169
tx_desc_0[23]   east   M4     230.124       170
tx_desc_0[27]   east   M4     230.220       171
tx_data_0[18]   east   M4     230.316       172
tx_data_0[27]   east   M4     230.412       173
tx_data_0[19]   east   M4     230.508       174
tx_desc_0[11]   east   M4     230.604       175
tx_data_0[21]   east   M4     230.700       176
tx_desc_0[15]   east   M4     230.796       177
tx_desc_0[19]   east   M4     230.892       178
tx_data_0[11]   east   M4     230.988       179
tx_data_0[24]   east   M4     231.084       180
tx_desc_0[16]   east   M4     231.180       181
tx_desc_0[0]    east   M4     231.276       182
tx_data_0[16]   east   M4     231.372       183
tx_data_0[30]   east   M4     231.468       184
tx_desc_0[28]   east   M4     231.564       185
tx_data_0[29]   east   M4     231.660       186
tx_data_0[4]    east   M4     231.756       187
tx_desc_0[30]   east   M4     231.852       188
tx_desc_0[12]   east   M4     231.948       189
tx_data_0[25]   east   M4     232.044       190
tx_data_0[31]   east   M4     232.140       191
tx_data_0[6]    east   M4     232.236       192
tx_data_0[23]   east   M4     232.332       193
tx_data_0[20]   east   M4     232.428       194
tx_data_0[7]    east   M4     232.524       195
tx_data_0[10]   east   M4     232.620       196
tx_desc_0[32]   east   M4     232.716       197
tx_data_0[26]   east   M4     232.812       198
tx_desc_0[22]   east   M4     232.908       199
tx_desc_0[25]   east   M4     233.004       200
tx_desc_0[3]    east   M4     233.100       201
tx_data_0[1]    east   M4     233.196       202
tx_data_0[17]   east   M4     233.292       203
tx_desc_0[14]   east   M4     233.388       204
tx_data_0[0]    east   M4     233.484       205
tx_desc_0[21]   east   M4     233.580       206
tx_data_0[5]    east   M4     233.676       207
tx_data_0[28]   east   M4     233.772       208
tx_data_0[22]   east   M4     233.868       209
tx_desc_0[4]    east   M4     233.964       210
tx_desc_0[5]    east   M4     234.060       211
tx_desc_0[29]   east   M4     234.156       212
tx_desc_0[18]   east   M4     234.252       213
tx_desc_0[20]   east   M4     234.348       214
tx_desc_0[1]    east   M4     234.444       215
tx_data_0[9]    east   M4     234.540       216
tx_desc_0[13]   east   M4     234.636       217
tx_desc_0[10]   east   M4     234.732       218
tx_desc_0[26]   east   M4     234.828       219
tx_data_0[8]    east   M4     234.924       220
tx_data_0[13]   east   M4     235.020       221
tx_desc_0[2]    east   M4     235.116       222
tx_desc_0[24]   east   M4     235.212       223
tx_desc_0[17]   east   M4     235.308       224
tx_data_0[3]    east   M4     235.404       225
tx_data_1[13]   east   M4     278.028       226
tx_data_1[25]   east   M4     282.540       227
tx_valid_1      east   M4     283.212       228
tx_data_1[11]   east   M4     283.788       229
tx_data_1[5]    east   M4     283.980       230
tx_data_1[22]   east   M4     284.364       231
tx_data_1[4]    east   M4     285.132       232
tx_data_1[26]   east   M4     285.228       233
tx_eop_1        east   M4     285.900       234
tx_status_1[3]  east   M4     286.188       235
tx_data_1[17]   east   M4     286.668       236
tx_status_1[1]  east   M4     287.436       237
tx_status_1[2]  east   M4     287.532       238
tx_status_1[4]  east   M4     287.820       239
tx_data_1[24]   east   M4     287.916       240
tx_status_1[0]  east   M4     288.204       241
tx_data_1[30]   east   M4     288.588       242
tx_data_1[31]   east   M4     288.684       243
tx_data_1[27]   east   M4     289.740       244
tx_desc_1[19]   east   M4     290.700       245
tx_data_1[29]   east   M4     290.796       246
tx_desc_1[17]   east   M4     290.892       247
tx_data_1[0]    east   M4     291.084       248
tx_desc_1[18]   east   M4     291.276       249
tx_sop_1        east   M4     291.564       250
tx_empty_1[1]   east   M4     291.756       251
tx_data_1[23]   east   M4     295.116       252
tx_desc_1[10]   east   M4     296.076       253
tx_data_1[6]    east   M4     296.172       254
tx_desc_1[2]    east   M4     296.268       255
tx_desc_1[0]    east   M4     296.364       256
tx_desc_1[14]   east   M4     296.460       257
tx_desc_1[1]    east   M4     296.556       258
tx_desc_1[32]   east   M4     296.652       259
tx_desc_1[24]   east   M4     296.748       260
tx_data_1[28]   east   M4     296.844       261
tx_desc_1[28]   east   M4     296.940       262
tx_desc_1[20]   east   M4     297.036       263
tx_desc_1[22]   east   M4     297.132       264
tx_empty_1[0]   east   M4     297.228       265
tx_desc_1[26]   east   M4     297.324       266
tx_data_1[7]    east   M4     297.420       267
tx_desc_1[8]    east   M4     297.516       268
tx_desc_1[16]   east   M4     297.612       269
tx_desc_1[21]   east   M4     297.708       270
tx_desc_1[25]   east   M4     297.804       271
tx_desc_1[3]    east   M4     297.900       272
tx_desc_1[9]    east   M4     297.996       273
tx_data_1[1]    east   M4     298.092       274
tx_desc_1[7]    east   M4     298.188       275
tx_desc_1[12]   east   M4     298.284       276
tx_data_1[16]   east   M4     298.380       277
tx_desc_1[29]   east   M4     298.476       278
tx_data_1[10]   east   M4     298.764       279
tx_desc_1[6]    east   M4     298.860       280
tx_desc_1[5]    east   M4     298.956       281
tx_desc_1[4]    east   M4     299.052       282
tx_desc_1[30]   east   M4     299.148       283
tx_desc_1[15]   east   M4     299.244       284
tx_desc_1[13]   east   M4     299.340       285
tx_desc_1[11]   east   M4     299.436       286
tx_data_1[9]    east   M4     299.532       287
tx_data_1[8]    east   M4     299.628       288
tx_data_1[21]   east   M4     299.724       289
tx_desc_1[27]   east   M4     299.820       290
tx_data_1[2]    east   M4     299.916       291
tx_data_1[20]   east   M4     300.012       292
tx_desc_1[23]   east   M4     300.108       293
tx_data_1[19]   east   M4     300.204       294
tx_desc_1[31]   east   M4     300.300       295
tx_data_1[3]    east   M4     300.396       296
tx_data_1[18]   east   M4     300.492       297
tx_data_1[15]   east   M4     300.588       298
tx_data_1[14]   east   M4     300.684       299
tx_data_1[12]   east   M4     300.780       300
tod[42]         north  M5     149.196       1
tod[43]         north  M5     149.292       2
tod[45]         north  M5     149.388       3
tod[41]         north  M5     149.484       4
tod[46]         north  M5     149.580       5
tod[1]          north  M5     149.676       6
tod[3]          north  M5     149.964       7
tod[39]         north  M5     150.252       8
tod[2]          north  M5     150.348       9
tod[0]          north  M5     151.116       10
tod[4]          north  M5     152.652       11
tod[47]         north  M5     153.420       12
tod[5]          north  M5     153.612       13
tod[44]         north  M5     153.708       14
tod[6]          north  M5     154.860       15
tod[40]         north  M5     156.012       16
tod[37]         north  M5     156.396       17
tod[7]          north  M5     157.740       18
tod[10]         north  M5     157.932       19
tod[8]          north  M5     158.028       20
tod[11]         north  M5     158.220       21
tod[9]          north  M5     158.604       22
tod[35]         north  M5     158.988       23
tod[13]         north  M5     159.756       24
tod[12]         north  M5     160.524       25
tod[14]         north  M5     160.812       26
tod[38]         north  M5     162.444       27
tod[15]         north  M5     163.884       28
tod[36]         north  M5     163.980       29
tod[17]         north  M5     165.516       30
tod[18]         north  M5     166.476       31
tod[19]         north  M5     167.532       32
tod[31]         north  M5     167.916       33
tod[32]         north  M5     168.204       34
tod[16]         north  M5     168.300       35
tod[28]         north  M5     168.588       36
tod[22]         north  M5     168.684       37
tod[20]         north  M5     168.780       38
tod[21]         north  M5     169.068       39
tod[29]         north  M5     169.164       40
tod[33]         north  M5     169.260       41
tod[24]         north  M5     169.356       42
tod[34]         north  M5     169.452       43
tod[25]         north  M5     169.548       44
tod[26]         north  M5     169.644       45
tod[27]         north  M5     169.740       46
tod[30]         north  M5     169.836       47
tod[23]         north  M5     169.932       48
scan_out[3]     south  M5     62.412        1
scan_in[12]     south  M5     62.508        2
scan_out[1]     south  M5     62.604        3
scan_out[14]    south  M5     62.700        4
scan_in[3]      south  M5     62.796        5
scan_out[0]     south  M5     62.892        6
scan_in[13]     south  M5     62.988        7
scan_in[15]     south  M5     63.084        8
scan_out[13]    south  M5     63.180        9
scan_in[14]     south  M5     63.276        10
scan_in[2]      south  M5     63.372        11
scan_out[12]    south  M5     63.468        12
scan_out[15]    south  M5     63.564        13
scan_out[2]     south  M5     63.660        14
scan_in[1]      south  M5     63.756        15
scan_in[0]      south  M5     63.852        16
scan_in[16]     south  M5     63.948        17
scan_in[17]     south  M5     64.044        18
scan_in[18]     south  M5     64.140        19
scan_in[19]     south  M5     64.236        20
scan_in[10]     south  M5     71.436        21
scan_out[9]     south  M5     71.532        22
scan_out[8]     south  M5     71.628        23
scan_out[7]     south  M5     71.724        24
scan_out[6]     south  M5     71.820        25
scan_out[5]     south  M5     71.916        26
scan_out[4]     south  M5     72.012        27
scan_out[19]    south  M5     72.108        28
scan_out[18]    south  M5     72.204        29
scan_out[17]    south  M5     72.300        30
scan_out[16]    south  M5     72.396        31
scan_out[11]    south  M5     72.492        32
scan_out[10]    south  M5     72.588        33
scan_in[9]      south  M5     72.684        34
scan_in[8]      south  M5     72.780        35
scan_in[7]      south  M5     72.876        36
scan_in[6]      south  M5     72.972        37
scan_in[5]      south  M5     73.068        38
scan_in[4]      south  M5     73.164        39
scan_in[11]     south  M5     73.260        40
scan_clk        south  M5     129.132       41
scan_en         south  M5     129.228       42
test_mode       south  M5     129.324       43
core_hi_clk     south  M5     132.108       44
core_clk_sel    south  M5     135.180       45
core_lo_clk     south  M5     138.108       46
core_rst_n      south  M5     138.732       47
==============  =====  =====  ============  =====
