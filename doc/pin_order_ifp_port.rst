==================
ifp_port pin order
==================

.. note::

   This table is generated from the routed LEF of the hand-off by
   ``scripts/pin_order.py`` (``make pin-order``). Edit the script, not the table.

The routed ``ifp_port`` is 53.136 um wide and 66.420 um tall and has
503 signal pins. A pin's position is the centre of its shape along
the edge, measured from the south-west corner of the outline, so it is the
y coordinate on the west and east edges and the x coordinate on the north and
south edges. Order counts the pins of each edge from 1 in the same direction.


Edges
=====

=====  ====  ======  =========  ========
Edge   Pins  Layers  First, um  Last, um
=====  ====  ======  =========  ========
west   73    M4      3.564      29.964
east   75    M4      41.580     64.332
south  355   M5      2.028      51.084
=====  ====  ======  =========  ========


Pins
====

==================  =====  =====  ============  =====
Pin                 Edge   Layer  Position, um  Order
==================  =====  =====  ============  =====
rx_data[7]          west   M4     3.564         1
rx_data[9]          west   M4     3.660         2
rx_data[5]          west   M4     3.756         3
rx_data[4]          west   M4     3.852         4
rx_data[48]         west   M4     3.948         5
rx_data[10]         west   M4     4.044         6
rx_data[3]          west   M4     4.140         7
rx_data[39]         west   M4     4.428         8
rx_data[38]         west   M4     4.524         9
rx_data[6]          west   M4     4.908         10
rx_data[20]         west   M4     5.004         11
rx_data[24]         west   M4     5.100         12
rx_data[11]         west   M4     5.196         13
rx_data[16]         west   M4     5.292         14
rx_data[2]          west   M4     5.388         15
rx_data[51]         west   M4     5.484         16
rx_data[35]         west   M4     5.580         17
rx_data[18]         west   M4     5.676         18
rx_data[13]         west   M4     5.772         19
rx_data[49]         west   M4     5.868         20
rx_data[36]         west   M4     5.964         21
rx_data[8]          west   M4     6.060         22
rx_data[14]         west   M4     6.156         23
rx_data[37]         west   M4     6.252         24
rx_data[17]         west   M4     6.348         25
rx_data[19]         west   M4     6.444         26
rx_data[42]         west   M4     6.540         27
rx_data[25]         west   M4     6.636         28
rx_data[50]         west   M4     6.732         29
rx_data[41]         west   M4     10.860        30
rx_data[15]         west   M4     11.244        31
rx_data[63]         west   M4     11.628        32
rx_data[0]          west   M4     12.588        33
rx_data[57]         west   M4     12.684        34
rx_data[32]         west   M4     12.780        35
rx_data[52]         west   M4     12.876        36
rx_data[45]         west   M4     12.972        37
rx_data[46]         west   M4     13.164        38
rx_data[58]         west   M4     13.452        39
rx_data[26]         west   M4     13.644        40
rx_data[30]         west   M4     13.932        41
rx_data[34]         west   M4     14.796        42
rx_data[62]         west   M4     14.892        43
rx_data[33]         west   M4     15.084        44
rx_data[53]         west   M4     15.660        45
rx_data[31]         west   M4     15.756        46
rx_data[1]          west   M4     15.948        47
rx_data[40]         west   M4     16.524        48
rx_data[61]         west   M4     16.812        49
rx_data[44]         west   M4     17.100        50
rx_data[60]         west   M4     17.676        51
rx_data[29]         west   M4     17.772        52
rx_data[43]         west   M4     18.060        53
rx_data[12]         west   M4     18.828        54
rx_data[28]         west   M4     19.212        55
rx_data[59]         west   M4     19.308        56
rx_data[55]         west   M4     19.404        57
rx_data[47]         west   M4     19.500        58
rx_data[27]         west   M4     20.940        59
rx_data[54]         west   M4     21.132        60
rx_data[22]         west   M4     22.092        61
rx_data[21]         west   M4     22.668        62
rx_data[56]         west   M4     23.340        63
rx_data[23]         west   M4     23.436        64
rx_empty[2]         west   M4     23.532        65
rx_empty[1]         west   M4     23.628        66
rx_empty[0]         west   M4     25.068        67
rx_eop              west   M4     25.260        68
rx_err              west   M4     25.644        69
rx_sop              west   M4     26.988        70
rx_valid            west   M4     28.236        71
rx_clk              west   M4     29.580        72
rx_rst_n            west   M4     29.964        73
tx_data[13]         east   M4     41.580        1
tx_data[25]         east   M4     46.092        2
tx_valid            east   M4     46.764        3
tx_data[11]         east   M4     47.340        4
tx_data[5]          east   M4     47.532        5
tx_data[22]         east   M4     47.916        6
tx_data[4]          east   M4     48.684        7
tx_data[26]         east   M4     48.780        8
tx_eop              east   M4     49.452        9
tx_status[3]        east   M4     49.740        10
tx_data[17]         east   M4     50.220        11
tx_status[1]        east   M4     50.988        12
tx_status[2]        east   M4     51.084        13
tx_status[4]        east   M4     51.372        14
tx_data[24]         east   M4     51.468        15
tx_status[0]        east   M4     51.756        16
tx_data[30]         east   M4     52.140        17
tx_data[31]         east   M4     52.236        18
tx_data[27]         east   M4     53.292        19
tx_desc[19]         east   M4     54.252        20
tx_data[29]         east   M4     54.348        21
tx_desc[17]         east   M4     54.444        22
tx_data[0]          east   M4     54.636        23
tx_desc[18]         east   M4     54.828        24
tx_sop              east   M4     55.116        25
tx_empty[1]         east   M4     55.308        26
tx_data[23]         east   M4     55.788        27
tx_desc[10]         east   M4     59.628        28
tx_data[6]          east   M4     59.724        29
tx_desc[2]          east   M4     59.820        30
tx_desc[0]          east   M4     59.916        31
tx_desc[14]         east   M4     60.012        32
tx_desc[1]          east   M4     60.108        33
tx_desc[32]         east   M4     60.204        34
tx_desc[24]         east   M4     60.300        35
tx_data[28]         east   M4     60.396        36
tx_desc[28]         east   M4     60.492        37
tx_desc[20]         east   M4     60.588        38
tx_desc[22]         east   M4     60.684        39
tx_empty[0]         east   M4     60.780        40
tx_desc[26]         east   M4     60.876        41
tx_data[7]          east   M4     60.972        42
tx_desc[8]          east   M4     61.068        43
tx_desc[16]         east   M4     61.164        44
tx_desc[21]         east   M4     61.260        45
tx_desc[25]         east   M4     61.356        46
tx_desc[3]          east   M4     61.452        47
tx_desc[9]          east   M4     61.548        48
tx_data[1]          east   M4     61.644        49
tx_desc[7]          east   M4     61.740        50
tx_desc[12]         east   M4     61.836        51
tx_data[16]         east   M4     61.932        52
tx_desc[29]         east   M4     62.028        53
tx_data[10]         east   M4     62.316        54
tx_desc[6]          east   M4     62.412        55
tx_desc[5]          east   M4     62.508        56
tx_desc[4]          east   M4     62.604        57
tx_desc[30]         east   M4     62.700        58
tx_desc[15]         east   M4     62.796        59
tx_desc[13]         east   M4     62.892        60
tx_desc[11]         east   M4     62.988        61
tx_data[9]          east   M4     63.084        62
tx_data[8]          east   M4     63.180        63
tx_data[21]         east   M4     63.276        64
tx_desc[27]         east   M4     63.372        65
tx_data[2]          east   M4     63.468        66
tx_data[20]         east   M4     63.564        67
tx_desc[23]         east   M4     63.660        68
tx_data[19]         east   M4     63.756        69
tx_desc[31]         east   M4     63.852        70
tx_data[3]          east   M4     63.948        71
tx_data[18]         east   M4     64.044        72
tx_data[15]         east   M4     64.140        73
tx_data[14]         east   M4     64.236        74
tx_data[12]         east   M4     64.332        75
scan_en             south  M5     2.028         1
scan_in[0]          south  M5     2.124         2
scan_in[1]          south  M5     2.220         3
scan_in[2]          south  M5     2.316         4
scan_in[3]          south  M5     2.412         5
scan_out[0]         south  M5     3.084         6
scan_out[2]         south  M5     3.180         7
scan_out[3]         south  M5     4.044         8
scan_out[1]         south  M5     4.524         9
test_mode           south  M5     6.636         10
core_rst_n          south  M5     9.612         11
cfg_accept          south  M5     11.436        12
sreq_da[11]         south  M5     18.252        13
srsp_vector[9]      south  M5     18.348        14
srsp_vector[8]      south  M5     18.444        15
srsp_vector[7]      south  M5     18.540        16
srsp_vector[6]      south  M5     18.636        17
srsp_vector[5]      south  M5     18.732        18
srsp_vector[4]      south  M5     18.828        19
srsp_vector[3]      south  M5     18.924        20
srsp_vector[2]      south  M5     19.020        21
srsp_vector[1]      south  M5     19.116        22
srsp_vector[15]     south  M5     19.212        23
srsp_vector[14]     south  M5     19.308        24
srsp_vector[13]     south  M5     19.404        25
srsp_vector[12]     south  M5     19.500        26
srsp_vector[11]     south  M5     19.596        27
srsp_vector[10]     south  M5     19.692        28
srsp_vector[0]      south  M5     19.788        29
srsp_valid          south  M5     19.884        30
srsp_stream_hit     south  M5     19.980        31
srsp_stream[8]      south  M5     20.076        32
sreq_da[12]         south  M5     20.172        33
sreq_da[6]          south  M5     20.268        34
sreq_da[1]          south  M5     20.364        35
sreq_da[2]          south  M5     20.460        36
sreq_da[4]          south  M5     20.556        37
sreq_da[46]         south  M5     20.652        38
sreq_da[9]          south  M5     20.748        39
srsp_stream[7]      south  M5     20.844        40
srsp_stream[6]      south  M5     20.940        41
srsp_stream[4]      south  M5     21.036        42
srsp_stream[5]      south  M5     21.132        43
sreq_da[7]          south  M5     21.228        44
sreq_da[3]          south  M5     21.324        45
sreq_da[29]         south  M5     21.420        46
sreq_da[34]         south  M5     21.516        47
sreq_da[28]         south  M5     21.612        48
sreq_da[30]         south  M5     21.708        49
sreq_da[36]         south  M5     21.804        50
sreq_da[32]         south  M5     21.900        51
sreq_da[13]         south  M5     21.996        52
sreq_da[15]         south  M5     22.092        53
sreq_da[39]         south  M5     22.188        54
sreq_da[47]         south  M5     22.284        55
sreq_da[8]          south  M5     22.380        56
sreq_da[45]         south  M5     22.476        57
sreq_da[0]          south  M5     22.572        58
cfgw_data[6]        south  M5     22.668        59
cfgw_data[25]       south  M5     22.764        60
sreq_da[23]         south  M5     22.860        61
sreq_da[24]         south  M5     22.956        62
cfgw_data[11]       south  M5     23.052        63
sreq_da[18]         south  M5     23.148        64
sreq_da[35]         south  M5     23.244        65
sreq_sf_rows[11]    south  M5     23.340        66
sreq_pcp[1]         south  M5     23.436        67
sreq_da[41]         south  M5     23.532        68
sreq_sf_rows[23]    south  M5     23.628        69
sreq_da[44]         south  M5     23.724        70
sreq_sf_rows[9]     south  M5     23.820        71
sreq_pcp[2]         south  M5     23.916        72
sreq_sf_rows[19]    south  M5     24.012        73
sreq_pcp[0]         south  M5     24.108        74
sreq_sf_rows[24]    south  M5     24.204        75
sreq_da[10]         south  M5     24.300        76
sreq_sf_rows[29]    south  M5     24.396        77
sreq_da[38]         south  M5     24.492        78
sreq_fdb_index[6]   south  M5     24.588        79
sreq_da[27]         south  M5     24.684        80
sreq_sf_rows[7]     south  M5     24.780        81
sreq_sf_rows[12]    south  M5     24.876        82
sreq_sf_rows[18]    south  M5     24.972        83
cfgw_end            south  M5     25.068        84
cfgw_data[26]       south  M5     25.164        85
sreq_sf_rows[20]    south  M5     25.260        86
sreq_fdb_index[15]  south  M5     25.356        87
cfgw_data[0]        south  M5     25.452        88
cfgw_data[4]        south  M5     25.548        89
sreq_sf_rows[1]     south  M5     25.644        90
sreq_fdb_index[7]   south  M5     25.740        91
sreq_da[19]         south  M5     25.836        92
sreq_da[33]         south  M5     25.932        93
sreq_sf_rows[22]    south  M5     26.028        94
sreq_sf_rows[28]    south  M5     26.124        95
sreq_fdb_index[5]   south  M5     26.220        96
ersp_gen            south  M5     26.316        97
ersp_slot[1]        south  M5     26.412        98
sreq_da[17]         south  M5     26.508        99
core_clk            south  M5     26.604        100
cfgw_data[24]       south  M5     26.700        101
cfgw_data[28]       south  M5     26.796        102
sreq_fdb_index[11]  south  M5     26.892        103
sreq_sf_rows[13]    south  M5     26.988        104
ersp_slot[2]        south  M5     27.084        105
sreq_fdb_index[12]  south  M5     27.180        106
sreq_sf_rows[4]     south  M5     27.276        107
ersp_valid          south  M5     27.372        108
ersp_slot[0]        south  M5     27.468        109
cfgw_ok             south  M5     27.564        110
cfgw_data[16]       south  M5     27.660        111
sreq_sf_rows[25]    south  M5     27.756        112
cfgw_data[17]       south  M5     27.852        113
sreq_da[21]         south  M5     27.948        114
cfgw_valid          south  M5     28.044        115
sreq_da[25]         south  M5     28.140        116
sreq_da[26]         south  M5     28.236        117
sreq_sf_rows[5]     south  M5     28.332        118
sreq_da[20]         south  M5     28.428        119
sreq_da[31]         south  M5     28.524        120
sreq_sf_rows[2]     south  M5     28.620        121
cfgw_data[3]        south  M5     28.716        122
sreq_da[5]          south  M5     28.812        123
cfgw_data[5]        south  M5     28.908        124
cfgw_data[7]        south  M5     29.004        125
sreq_da[14]         south  M5     29.100        126
sreq_sf_rows[15]    south  M5     29.196        127
sreq_sf_rows[16]    south  M5     29.292        128
cfgw_data[10]       south  M5     29.388        129
sreq_da[42]         south  M5     29.484        130
cfgw_data[9]        south  M5     29.580        131
cfgw_data[2]        south  M5     29.676        132
sreq_sf_rows[27]    south  M5     29.772        133
sreq_da[43]         south  M5     29.868        134
sreq_da[40]         south  M5     29.964        135
sreq_sf_rows[30]    south  M5     30.060        136
cfgw_data[1]        south  M5     30.156        137
sreq_da[22]         south  M5     30.252        138
cfgw_data[29]       south  M5     30.348        139
cfgw_data[19]       south  M5     30.444        140
sreq_sf_rows[10]    south  M5     30.540        141
sreq_sf_rows[14]    south  M5     30.636        142
cfgw_data[20]       south  M5     30.732        143
sreq_da[37]         south  M5     30.828        144
sreq_sf_rows[31]    south  M5     30.924        145
cfgw_data[27]       south  M5     31.020        146
sreq_da[16]         south  M5     31.116        147
sreq_sf_rows[6]     south  M5     31.212        148
cfgw_data[30]       south  M5     31.308        149
sreq_sf_rows[17]    south  M5     31.404        150
sreq_sf_rows[3]     south  M5     31.500        151
sreq_sf_rows[8]     south  M5     31.596        152
sreq_sf_rows[0]     south  M5     31.692        153
cfgw_data[23]       south  M5     31.788        154
sreq_sf_rows[26]    south  M5     31.884        155
cfgw_data[22]       south  M5     31.980        156
cfgw_data[31]       south  M5     32.076        157
ersp_colour[1]      south  M5     32.172        158
cfgw_data[21]       south  M5     32.268        159
ersp_colour[0]      south  M5     32.364        160
sreq_fdb_index[17]  south  M5     32.460        161
cfgw_data[8]        south  M5     32.556        162
sreq_sf_rows[21]    south  M5     32.652        163
sreq_fdb_index[13]  south  M5     32.748        164
sreq_fdb_index[16]  south  M5     32.844        165
sreq_fdb_index[14]  south  M5     32.940        166
sreq_fdb_index[9]   south  M5     33.036        167
sreq_fdb_index[4]   south  M5     33.132        168
cfgw_data[15]       south  M5     33.228        169
sreq_fdb_index[10]  south  M5     33.324        170
sreq_fdb_index[3]   south  M5     33.420        171
cfgw_data[12]       south  M5     33.516        172
sreq_gen            south  M5     33.612        173
sreq_fdb_index[8]   south  M5     33.708        174
cfgw_data[14]       south  M5     33.804        175
cfgw_data[18]       south  M5     33.900        176
sreq_fdb_index[0]   south  M5     33.996        177
cfgw_data[13]       south  M5     34.092        178
preg_data[0]        south  M5     34.188        179
preg_addr           south  M5     34.284        180
preg_valid          south  M5     34.380        181
preg_data[7]        south  M5     34.476        182
sreq_fdb_index[2]   south  M5     34.572        183
sreq_fdb_index[1]   south  M5     34.668        184
preg_data[8]        south  M5     34.764        185
preg_data[5]        south  M5     34.860        186
preg_data[1]        south  M5     34.956        187
preg_data[11]       south  M5     35.052        188
preg_data[4]        south  M5     35.148        189
preg_data[6]        south  M5     35.244        190
sreq_valid          south  M5     35.340        191
sreq_slot[1]        south  M5     35.436        192
sreq_slot[2]        south  M5     35.532        193
preg_data[10]       south  M5     35.628        194
sreq_slot[0]        south  M5     35.724        195
preg_data[9]        south  M5     35.820        196
srsp_stream[2]      south  M5     35.916        197
srsp_gen            south  M5     36.012        198
srsp_prio[1]        south  M5     36.108        199
srsp_stream[1]      south  M5     36.204        200
srsp_prio[0]        south  M5     36.300        201
srsp_stream[3]      south  M5     36.396        202
preg_data[2]        south  M5     36.492        203
srsp_max_size[8]    south  M5     36.588        204
srsp_max_size[9]    south  M5     36.684        205
preg_data[3]        south  M5     36.780        206
sreq_vid[3]         south  M5     36.876        207
srsp_max_size[10]   south  M5     36.972        208
srsp_max_size[11]   south  M5     37.068        209
srsp_max_size[6]    south  M5     37.164        210
srsp_max_size[13]   south  M5     37.260        211
srsp_stream[0]      south  M5     37.356        212
srsp_max_size[12]   south  M5     37.452        213
srsp_max_size[7]    south  M5     37.548        214
srsp_prio[2]        south  M5     37.644        215
srsp_max_size[0]    south  M5     37.740        216
srsp_max_size[5]    south  M5     37.836        217
srsp_max_size[3]    south  M5     37.932        218
srsp_max_size[2]    south  M5     38.028        219
srsp_reason[2]      south  M5     38.124        220
srsp_reason[0]      south  M5     38.220        221
srsp_max_size[4]    south  M5     38.316        222
srsp_reason[1]      south  M5     38.412        223
srsp_max_size[1]    south  M5     38.508        224
sreq_vid[4]         south  M5     38.604        225
srsp_slot[1]        south  M5     38.700        226
srsp_meter_hit      south  M5     38.796        227
srsp_drop           south  M5     38.892        228
srsp_slot[2]        south  M5     38.988        229
srsp_slot[0]        south  M5     39.084        230
srsp_meter[6]       south  M5     39.180        231
srsp_meter[5]       south  M5     39.276        232
srsp_meter[4]       south  M5     39.372        233
srsp_meter[2]       south  M5     39.468        234
srsp_meter[3]       south  M5     39.564        235
srsp_meter[1]       south  M5     39.660        236
srsp_meter[7]       south  M5     39.756        237
srsp_meter[0]       south  M5     39.852        238
sreq_vid[5]         south  M5     39.948        239
sreq_vid[9]         south  M5     40.044        240
sreq_vid[7]         south  M5     40.140        241
sreq_vid[6]         south  M5     40.236        242
sreq_vid[8]         south  M5     40.332        243
ereq_gen            south  M5     40.428        244
ereq_sa[8]          south  M5     40.524        245
sreq_vid[0]         south  M5     40.620        246
ereq_sa[18]         south  M5     40.716        247
ereq_sa[17]         south  M5     40.812        248
ereq_sa[2]          south  M5     40.908        249
ereq_vid[4]         south  M5     41.004        250
ereq_sa[42]         south  M5     41.100        251
ereq_sa[29]         south  M5     41.196        252
ereq_sa[38]         south  M5     41.292        253
ereq_vid[0]         south  M5     41.388        254
ereq_sa[16]         south  M5     41.484        255
sreq_vid[2]         south  M5     41.580        256
ereq_sa[26]         south  M5     41.676        257
ereq_sa[11]         south  M5     41.772        258
ereq_sa[14]         south  M5     41.868        259
ereq_valid          south  M5     41.964        260
ereq_sa[40]         south  M5     42.060        261
ereq_sa[20]         south  M5     42.156        262
ereq_sa[21]         south  M5     42.252        263
ereq_learn          south  M5     42.348        264
ereq_sa[6]          south  M5     42.444        265
ereq_sa[37]         south  M5     42.540        266
ereq_sa[7]          south  M5     42.636        267
ereq_vid[2]         south  M5     42.732        268
ereq_sa[10]         south  M5     42.828        269
ereq_meter_hit      south  M5     42.924        270
ereq_sa[45]         south  M5     43.020        271
ereq_sa[44]         south  M5     43.116        272
ereq_sa[9]          south  M5     43.212        273
ereq_length[4]      south  M5     43.308        274
ereq_fdb_index[3]   south  M5     43.404        275
ereq_sa[1]          south  M5     43.500        276
ereq_length[3]      south  M5     43.596        277
ereq_sa[35]         south  M5     43.692        278
ereq_sa[3]          south  M5     43.788        279
ereq_sa[25]         south  M5     43.884        280
ereq_sa[15]         south  M5     43.980        281
ereq_sa[0]          south  M5     44.076        282
sreq_vid[10]        south  M5     44.172        283
ereq_vid[5]         south  M5     44.268        284
ereq_sa[13]         south  M5     44.364        285
ereq_sa[32]         south  M5     44.460        286
ereq_sa[43]         south  M5     44.556        287
ereq_length[5]      south  M5     44.652        288
ereq_sa[19]         south  M5     44.748        289
ereq_sa[5]          south  M5     44.844        290
ereq_sa[46]         south  M5     44.940        291
ereq_vid[6]         south  M5     45.036        292
sreq_vid[1]         south  M5     45.132        293
ereq_sa[28]         south  M5     45.228        294
ereq_sa[36]         south  M5     45.324        295
ereq_length[1]      south  M5     45.420        296
ereq_sa[12]         south  M5     45.516        297
ereq_fdb_index[0]   south  M5     45.612        298
ereq_length[0]      south  M5     45.708        299
sreq_vid[11]        south  M5     45.804        300
ereq_fdb_index[5]   south  M5     45.900        301
ereq_sa[33]         south  M5     45.996        302
ereq_vid[10]        south  M5     46.092        303
ereq_vid[8]         south  M5     46.188        304
ereq_length[2]      south  M5     46.284        305
ereq_sa[4]          south  M5     46.380        306
ereq_length[10]     south  M5     46.476        307
ereq_length[8]      south  M5     46.572        308
ereq_meter[7]       south  M5     46.668        309
ereq_sa[47]         south  M5     46.764        310
ereq_vid[9]         south  M5     46.860        311
ereq_sa[41]         south  M5     46.956        312
ereq_vid[1]         south  M5     47.052        313
ereq_length[9]      south  M5     47.148        314
ereq_length[7]      south  M5     47.244        315
ereq_length[12]     south  M5     47.340        316
ereq_fdb_index[11]  south  M5     47.436        317
ereq_sa[39]         south  M5     47.532        318
ereq_length[11]     south  M5     47.628        319
ereq_fdb_index[12]  south  M5     47.724        320
ereq_meter[0]       south  M5     47.820        321
ereq_fdb_index[10]  south  M5     47.916        322
ereq_fdb_index[2]   south  M5     48.012        323
ereq_slot[2]        south  M5     48.108        324
ereq_length[13]     south  M5     48.204        325
ereq_vid[11]        south  M5     48.300        326
ereq_meter[6]       south  M5     48.396        327
ereq_fdb_index[17]  south  M5     48.492        328
ereq_sa[27]         south  M5     48.588        329
ereq_slot[0]        south  M5     48.684        330
ereq_fdb_index[4]   south  M5     48.780        331
ereq_slot[1]        south  M5     48.876        332
ereq_length[6]      south  M5     48.972        333
ereq_sa[31]         south  M5     49.068        334
ereq_meter[5]       south  M5     49.164        335
ereq_meter[4]       south  M5     49.260        336
ereq_sa[23]         south  M5     49.356        337
ereq_meter[3]       south  M5     49.452        338
ereq_meter[2]       south  M5     49.548        339
ereq_sa[34]         south  M5     49.644        340
ereq_meter[1]       south  M5     49.740        341
ereq_fdb_index[16]  south  M5     49.836        342
ereq_fdb_index[13]  south  M5     49.932        343
ereq_sa[30]         south  M5     50.028        344
ereq_fdb_index[6]   south  M5     50.124        345
ereq_fdb_index[9]   south  M5     50.220        346
ereq_fdb_index[7]   south  M5     50.316        347
ereq_sa[24]         south  M5     50.412        348
ereq_vid[7]         south  M5     50.508        349
ereq_fdb_index[15]  south  M5     50.604        350
ereq_fdb_index[14]  south  M5     50.700        351
ereq_fdb_index[1]   south  M5     50.796        352
ereq_sa[22]         south  M5     50.892        353
ereq_fdb_index[8]   south  M5     50.988        354
ereq_vid[3]         south  M5     51.084        355
==================  =====  =====  ============  =====
