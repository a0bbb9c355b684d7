Gaillac-RTR pin order
=====================

This document is generated. ``flow/scripts/pin_table.tcl`` wrote it
through ``make pin-table`` from ``build/flow/eco/results/6_final.odb``
(die 305.37 x 203.58 um, 2,854 signal pins). Edit the pin script, not this
file, and generate it again. ``make pin-table-check`` compares the tables
below with those of a database and fails when any row differs.

The revision drop keeps these pins, because its sign-off configuration
holds its pins, their order and the outline to the base's final database.
One table therefore serves both revisions, and the check runs on either
revision's database.

Edges
-----

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 14 36

   * - Edge
     - Pins
     - Layers
     - Order 1
     - Walked
   * - west
     - 1,064
     - M4, M6
     - ``rx0_credit[3]``
     - north to south
   * - north
     - 587
     - M5, M7
     - ``vault_in_ready[1]``
     - west to east
   * - east
     - 1,060
     - M4, M6
     - ``tx0_credit[3]``
     - north to south
   * - south
     - 143
     - M5, M7
     - ``scan_in[0]``
     - west to east

Pins
----

Positions are the centres of the pin shapes, in um from the die's lower
left corner.

.. csv-table::
   :header: pin, direction, edge, layer, x_um, y_um, order

   rx0_credit[3], out, west, M6, 0.1500, 203.4080, 1
   rx0_credit[2], out, west, M4, 0.1500, 203.2920, 2
   rx0_credit[1], out, west, M6, 0.1500, 203.0880, 3
   rx0_credit[0], out, west, M4, 0.1500, 202.9080, 4
   rx0_far_ready, in, west, M6, 0.1500, 202.7040, 5
   rx0_valid, in, west, M4, 0.1500, 202.5240, 6
   rx0_head, in, west, M6, 0.1500, 202.3200, 7
   rx0_tail, in, west, M4, 0.1500, 202.1400, 8
   rx0_vc[1], in, west, M6, 0.1500, 201.9360, 9
   rx0_vc[0], in, west, M4, 0.1500, 201.7560, 10
   rx0_flit[255], in, west, M6, 0.1500, 201.5520, 11
   rx0_flit[254], in, west, M4, 0.1500, 201.3720, 12
   rx0_flit[253], in, west, M6, 0.1500, 201.1680, 13
   rx0_flit[252], in, west, M4, 0.1500, 200.9880, 14
   rx0_flit[251], in, west, M6, 0.1500, 200.7840, 15
   rx0_flit[250], in, west, M4, 0.1500, 200.6040, 16
   rx0_flit[249], in, west, M6, 0.1500, 200.4000, 17
   rx0_flit[248], in, west, M4, 0.1500, 200.2200, 18
   rx0_flit[247], in, west, M6, 0.1500, 200.0160, 19
   rx0_flit[246], in, west, M4, 0.1500, 199.8360, 20
   rx0_flit[245], in, west, M6, 0.1500, 199.6320, 21
   rx0_flit[244], in, west, M4, 0.1500, 199.4520, 22
   rx0_flit[243], in, west, M6, 0.1500, 199.2480, 23
   rx0_flit[242], in, west, M4, 0.1500, 199.0680, 24
   rx0_flit[241], in, west, M6, 0.1500, 198.8640, 25
   rx0_flit[240], in, west, M4, 0.1500, 198.6840, 26
   rx0_flit[239], in, west, M6, 0.1500, 198.4800, 27
   rx0_flit[238], in, west, M4, 0.1500, 198.3000, 28
   rx0_flit[237], in, west, M6, 0.1500, 198.0960, 29
   rx0_flit[236], in, west, M4, 0.1500, 197.9160, 30
   rx0_flit[235], in, west, M6, 0.1500, 197.7760, 31
   rx0_flit[234], in, west, M4, 0.1500, 197.5320, 32
   rx0_flit[233], in, west, M6, 0.1500, 197.3920, 33
   rx0_flit[232], in, west, M4, 0.1500, 197.1480, 34
   rx0_flit[231], in, west, M6, 0.1500, 197.0080, 35
   rx0_flit[230], in, west, M4, 0.1500, 196.7640, 36
   rx0_flit[229], in, west, M6, 0.1500, 196.6240, 37
   rx0_flit[228], in, west, M4, 0.1500, 196.4280, 38
   rx0_flit[227], in, west, M6, 0.1500, 196.2400, 39
   rx0_flit[226], in, west, M4, 0.1500, 196.0440, 40
   rx0_flit[225], in, west, M6, 0.1500, 195.8560, 41
   rx0_flit[224], in, west, M4, 0.1500, 195.6600, 42
   rx0_flit[223], in, west, M6, 0.1500, 195.4720, 43
   rx0_flit[222], in, west, M4, 0.1500, 195.2760, 44
   rx0_flit[221], in, west, M6, 0.1500, 195.0880, 45
   rx0_flit[220], in, west, M4, 0.1500, 194.8920, 46
   rx0_flit[219], in, west, M6, 0.1500, 194.7040, 47
   rx0_flit[218], in, west, M4, 0.1500, 194.5080, 48
   rx0_flit[217], in, west, M6, 0.1500, 194.3200, 49
   rx0_flit[216], in, west, M4, 0.1500, 194.1240, 50
   rx0_flit[215], in, west, M6, 0.1500, 193.9360, 51
   rx0_flit[214], in, west, M4, 0.1500, 193.7400, 52
   rx0_flit[213], in, west, M6, 0.1500, 193.5520, 53
   rx0_flit[212], in, west, M4, 0.1500, 193.3560, 54
   rx0_flit[211], in, west, M6, 0.1500, 193.1680, 55
   rx0_flit[210], in, west, M4, 0.1500, 192.9720, 56
   rx0_flit[209], in, west, M6, 0.1500, 192.7840, 57
   rx0_flit[208], in, west, M4, 0.1500, 192.5880, 58
   rx0_flit[207], in, west, M6, 0.1500, 192.4000, 59
   rx0_flit[206], in, west, M4, 0.1500, 192.2040, 60
   rx0_flit[205], in, west, M6, 0.1500, 192.0160, 61
   rx0_flit[204], in, west, M4, 0.1500, 191.8200, 62
   rx0_flit[203], in, west, M6, 0.1500, 191.6320, 63
   rx0_flit[202], in, west, M4, 0.1500, 191.4360, 64
   rx0_flit[201], in, west, M6, 0.1500, 191.2480, 65
   rx0_flit[200], in, west, M4, 0.1500, 191.0520, 66
   rx0_flit[199], in, west, M6, 0.1500, 190.8640, 67
   rx0_flit[198], in, west, M4, 0.1500, 190.6680, 68
   rx0_flit[197], in, west, M6, 0.1500, 190.4800, 69
   rx0_flit[196], in, west, M4, 0.1500, 190.2840, 70
   rx0_flit[195], in, west, M6, 0.1500, 190.0960, 71
   rx0_flit[194], in, west, M4, 0.1500, 189.9000, 72
   rx0_flit[193], in, west, M6, 0.1500, 189.7120, 73
   rx0_flit[192], in, west, M4, 0.1500, 189.5160, 74
   rx0_flit[191], in, west, M6, 0.1500, 189.3280, 75
   rx0_flit[190], in, west, M4, 0.1500, 189.1320, 76
   rx0_flit[189], in, west, M6, 0.1500, 188.9440, 77
   rx0_flit[188], in, west, M4, 0.1500, 188.7480, 78
   rx0_flit[187], in, west, M6, 0.1500, 188.5600, 79
   rx0_flit[186], in, west, M4, 0.1500, 188.3640, 80
   rx0_flit[185], in, west, M6, 0.1500, 188.1760, 81
   rx0_flit[184], in, west, M4, 0.1500, 187.9800, 82
   rx0_flit[183], in, west, M6, 0.1500, 187.7920, 83
   rx0_flit[182], in, west, M4, 0.1500, 187.5960, 84
   rx0_flit[181], in, west, M6, 0.1500, 187.4080, 85
   rx0_flit[180], in, west, M4, 0.1500, 187.2120, 86
   rx0_flit[179], in, west, M6, 0.1500, 187.0240, 87
   rx0_flit[178], in, west, M4, 0.1500, 186.8280, 88
   rx0_flit[177], in, west, M6, 0.1500, 186.6400, 89
   rx0_flit[176], in, west, M4, 0.1500, 186.4440, 90
   rx0_flit[175], in, west, M6, 0.1500, 186.2560, 91
   rx0_flit[174], in, west, M4, 0.1500, 186.0600, 92
   rx0_flit[173], in, west, M6, 0.1500, 185.8720, 93
   rx0_flit[172], in, west, M4, 0.1500, 185.6760, 94
   rx0_flit[171], in, west, M6, 0.1500, 185.4880, 95
   rx0_flit[170], in, west, M4, 0.1500, 185.2920, 96
   rx0_flit[169], in, west, M6, 0.1500, 185.1040, 97
   rx0_flit[168], in, west, M4, 0.1500, 184.9080, 98
   rx0_flit[167], in, west, M6, 0.1500, 184.7200, 99
   rx0_flit[166], in, west, M4, 0.1500, 184.5240, 100
   rx0_flit[165], in, west, M6, 0.1500, 184.3360, 101
   rx0_flit[164], in, west, M4, 0.1500, 184.1400, 102
   rx0_flit[163], in, west, M6, 0.1500, 183.9520, 103
   rx0_flit[162], in, west, M4, 0.1500, 183.7560, 104
   rx0_flit[161], in, west, M6, 0.1500, 183.5680, 105
   rx0_flit[160], in, west, M4, 0.1500, 183.3720, 106
   rx0_flit[159], in, west, M6, 0.1500, 183.1840, 107
   rx0_flit[158], in, west, M4, 0.1500, 182.9880, 108
   rx0_flit[157], in, west, M6, 0.1500, 182.8000, 109
   rx0_flit[156], in, west, M4, 0.1500, 182.6520, 110
   rx0_flit[155], in, west, M6, 0.1500, 182.4160, 111
   rx0_flit[154], in, west, M4, 0.1500, 182.2680, 112
   rx0_flit[153], in, west, M6, 0.1500, 182.0320, 113
   rx0_flit[152], in, west, M4, 0.1500, 181.8840, 114
   rx0_flit[151], in, west, M6, 0.1500, 181.6480, 115
   rx0_flit[150], in, west, M4, 0.1500, 181.5000, 116
   rx0_flit[149], in, west, M6, 0.1500, 181.2640, 117
   rx0_flit[148], in, west, M4, 0.1500, 181.1160, 118
   rx0_flit[147], in, west, M6, 0.1500, 180.8800, 119
   rx0_flit[146], in, west, M4, 0.1500, 180.7320, 120
   rx0_flit[145], in, west, M6, 0.1500, 180.4960, 121
   rx0_flit[144], in, west, M4, 0.1500, 180.3480, 122
   rx0_flit[143], in, west, M6, 0.1500, 180.1120, 123
   rx0_flit[142], in, west, M4, 0.1500, 179.9640, 124
   rx0_flit[141], in, west, M6, 0.1500, 179.7280, 125
   rx0_flit[140], in, west, M4, 0.1500, 179.5800, 126
   rx0_flit[139], in, west, M6, 0.1500, 179.4080, 127
   rx0_flit[138], in, west, M4, 0.1500, 179.1960, 128
   rx0_flit[137], in, west, M6, 0.1500, 179.0240, 129
   rx0_flit[136], in, west, M4, 0.1500, 178.8120, 130
   rx0_flit[135], in, west, M6, 0.1500, 178.6400, 131
   rx0_flit[134], in, west, M4, 0.1500, 178.4280, 132
   rx0_flit[133], in, west, M6, 0.1500, 178.2560, 133
   rx0_flit[132], in, west, M4, 0.1500, 178.0440, 134
   rx0_flit[131], in, west, M6, 0.1500, 177.8720, 135
   rx0_flit[130], in, west, M4, 0.1500, 177.6600, 136
   rx0_flit[129], in, west, M6, 0.1500, 177.4880, 137
   rx0_flit[128], in, west, M4, 0.1500, 177.2760, 138
   rx0_flit[127], in, west, M6, 0.1500, 177.1040, 139
   rx0_flit[126], in, west, M4, 0.1500, 176.8920, 140
   rx0_flit[125], in, west, M6, 0.1500, 176.7200, 141
   rx0_flit[124], in, west, M4, 0.1500, 176.5080, 142
   rx0_flit[123], in, west, M6, 0.1500, 176.3360, 143
   rx0_flit[122], in, west, M4, 0.1500, 176.1240, 144
   rx0_flit[121], in, west, M6, 0.1500, 175.9520, 145
   rx0_flit[120], in, west, M4, 0.1500, 175.7400, 146
   rx0_flit[119], in, west, M6, 0.1500, 175.5680, 147
   rx0_flit[118], in, west, M4, 0.1500, 175.3560, 148
   rx0_flit[117], in, west, M6, 0.1500, 175.1840, 149
   rx0_flit[116], in, west, M4, 0.1500, 174.9720, 150
   rx0_flit[115], in, west, M6, 0.1500, 174.8000, 151
   rx0_flit[114], in, west, M4, 0.1500, 174.5880, 152
   rx0_flit[113], in, west, M6, 0.1500, 174.4160, 153
   rx0_flit[112], in, west, M4, 0.1500, 174.2040, 154
   rx0_flit[111], in, west, M6, 0.1500, 174.0320, 155
   rx0_flit[110], in, west, M4, 0.1500, 173.8200, 156
   rx0_flit[109], in, west, M6, 0.1500, 173.6480, 157
   rx0_flit[108], in, west, M4, 0.1500, 173.4360, 158
   rx0_flit[107], in, west, M6, 0.1500, 173.2640, 159
   rx0_flit[106], in, west, M4, 0.1500, 173.0520, 160
   rx0_flit[105], in, west, M6, 0.1500, 172.8800, 161
   rx0_flit[104], in, west, M4, 0.1500, 172.6680, 162
   rx0_flit[103], in, west, M6, 0.1500, 172.4960, 163
   rx0_flit[102], in, west, M4, 0.1500, 172.2840, 164
   rx0_flit[101], in, west, M6, 0.1500, 172.1120, 165
   rx0_flit[100], in, west, M4, 0.1500, 171.9000, 166
   rx0_flit[99], in, west, M6, 0.1500, 171.7280, 167
   rx0_flit[98], in, west, M4, 0.1500, 171.5160, 168
   rx0_flit[97], in, west, M6, 0.1500, 171.3440, 169
   rx0_flit[96], in, west, M4, 0.1500, 171.1320, 170
   rx0_flit[95], in, west, M6, 0.1500, 170.9600, 171
   rx0_flit[94], in, west, M4, 0.1500, 170.7480, 172
   rx0_flit[93], in, west, M6, 0.1500, 170.5760, 173
   rx0_flit[92], in, west, M4, 0.1500, 170.3640, 174
   rx0_flit[91], in, west, M6, 0.1500, 170.1920, 175
   rx0_flit[90], in, west, M4, 0.1500, 169.9800, 176
   rx0_flit[89], in, west, M6, 0.1500, 169.8080, 177
   rx0_flit[88], in, west, M4, 0.1500, 169.5960, 178
   rx0_flit[87], in, west, M6, 0.1500, 169.4240, 179
   rx0_flit[86], in, west, M4, 0.1500, 169.2120, 180
   rx0_flit[85], in, west, M6, 0.1500, 169.0400, 181
   rx0_flit[84], in, west, M4, 0.1500, 168.8760, 182
   rx0_flit[83], in, west, M6, 0.1500, 168.6560, 183
   rx0_flit[82], in, west, M4, 0.1500, 168.4920, 184
   rx0_flit[81], in, west, M6, 0.1500, 168.2720, 185
   rx0_flit[80], in, west, M4, 0.1500, 168.1080, 186
   rx0_flit[79], in, west, M6, 0.1500, 167.8880, 187
   rx0_flit[78], in, west, M4, 0.1500, 167.7240, 188
   rx0_flit[77], in, west, M6, 0.1500, 167.5040, 189
   rx0_flit[76], in, west, M4, 0.1500, 167.3400, 190
   rx0_flit[75], in, west, M6, 0.1500, 167.1200, 191
   rx0_flit[74], in, west, M4, 0.1500, 166.9560, 192
   rx0_flit[73], in, west, M6, 0.1500, 166.7360, 193
   rx0_flit[72], in, west, M4, 0.1500, 166.5720, 194
   rx0_flit[71], in, west, M6, 0.1500, 166.3520, 195
   rx0_flit[70], in, west, M4, 0.1500, 166.1880, 196
   rx0_flit[69], in, west, M6, 0.1500, 165.9680, 197
   rx0_flit[68], in, west, M4, 0.1500, 165.8040, 198
   rx0_flit[67], in, west, M6, 0.1500, 165.5840, 199
   rx0_flit[66], in, west, M4, 0.1500, 165.4200, 200
   rx0_flit[65], in, west, M6, 0.1500, 165.2000, 201
   rx0_flit[64], in, west, M4, 0.1500, 165.0360, 202
   rx0_flit[63], in, west, M6, 0.1500, 164.8160, 203
   rx0_flit[62], in, west, M4, 0.1500, 164.6520, 204
   rx0_flit[61], in, west, M6, 0.1500, 164.4320, 205
   rx0_flit[60], in, west, M4, 0.1500, 164.2680, 206
   rx0_flit[59], in, west, M6, 0.1500, 164.0480, 207
   rx0_flit[58], in, west, M4, 0.1500, 163.8840, 208
   rx0_flit[57], in, west, M6, 0.1500, 163.6640, 209
   rx0_flit[56], in, west, M4, 0.1500, 163.5000, 210
   rx0_flit[55], in, west, M6, 0.1500, 163.2800, 211
   rx0_flit[54], in, west, M4, 0.1500, 163.1160, 212
   rx0_flit[53], in, west, M6, 0.1500, 162.8960, 213
   rx0_flit[52], in, west, M4, 0.1500, 162.7320, 214
   rx0_flit[51], in, west, M6, 0.1500, 162.5120, 215
   rx0_flit[50], in, west, M4, 0.1500, 162.3480, 216
   rx0_flit[49], in, west, M6, 0.1500, 162.1280, 217
   rx0_flit[48], in, west, M4, 0.1500, 161.9640, 218
   rx0_flit[47], in, west, M6, 0.1500, 161.7440, 219
   rx0_flit[46], in, west, M4, 0.1500, 161.5800, 220
   rx0_flit[45], in, west, M6, 0.1500, 161.3600, 221
   rx0_flit[44], in, west, M4, 0.1500, 161.1960, 222
   rx0_flit[43], in, west, M6, 0.1500, 161.0400, 223
   rx0_flit[42], in, west, M4, 0.1500, 160.8120, 224
   rx0_flit[41], in, west, M6, 0.1500, 160.6560, 225
   rx0_flit[40], in, west, M4, 0.1500, 160.4280, 226
   rx0_flit[39], in, west, M6, 0.1500, 160.2720, 227
   rx0_flit[38], in, west, M4, 0.1500, 160.0440, 228
   rx0_flit[37], in, west, M6, 0.1500, 159.8880, 229
   rx0_flit[36], in, west, M4, 0.1500, 159.6600, 230
   rx0_flit[35], in, west, M6, 0.1500, 159.5040, 231
   rx0_flit[34], in, west, M4, 0.1500, 159.2760, 232
   rx0_flit[33], in, west, M6, 0.1500, 159.1200, 233
   rx0_flit[32], in, west, M4, 0.1500, 158.8920, 234
   rx0_flit[31], in, west, M6, 0.1500, 158.7360, 235
   rx0_flit[30], in, west, M4, 0.1500, 158.5080, 236
   rx0_flit[29], in, west, M6, 0.1500, 158.3520, 237
   rx0_flit[28], in, west, M4, 0.1500, 158.1240, 238
   rx0_flit[27], in, west, M6, 0.1500, 157.9680, 239
   rx0_flit[26], in, west, M4, 0.1500, 157.7400, 240
   rx0_flit[25], in, west, M6, 0.1500, 157.5840, 241
   rx0_flit[24], in, west, M4, 0.1500, 157.3560, 242
   rx0_flit[23], in, west, M6, 0.1500, 157.2000, 243
   rx0_flit[22], in, west, M4, 0.1500, 156.9720, 244
   rx0_flit[21], in, west, M6, 0.1500, 156.8160, 245
   rx0_flit[20], in, west, M4, 0.1500, 156.5880, 246
   rx0_flit[19], in, west, M6, 0.1500, 156.4320, 247
   rx0_flit[18], in, west, M4, 0.1500, 156.2040, 248
   rx0_flit[17], in, west, M6, 0.1500, 156.0480, 249
   rx0_flit[16], in, west, M4, 0.1500, 155.8200, 250
   rx0_flit[15], in, west, M6, 0.1500, 155.6640, 251
   rx0_flit[14], in, west, M4, 0.1500, 155.4360, 252
   rx0_flit[13], in, west, M6, 0.1500, 155.2800, 253
   rx0_flit[12], in, west, M4, 0.1500, 155.1000, 254
   rx0_flit[11], in, west, M6, 0.1500, 154.8960, 255
   rx0_flit[10], in, west, M4, 0.1500, 154.7160, 256
   rx0_flit[9], in, west, M6, 0.1500, 154.5120, 257
   rx0_flit[8], in, west, M4, 0.1500, 154.3320, 258
   rx0_flit[7], in, west, M6, 0.1500, 154.1280, 259
   rx0_flit[6], in, west, M4, 0.1500, 153.9480, 260
   rx0_flit[5], in, west, M6, 0.1500, 153.7440, 261
   rx0_flit[4], in, west, M4, 0.1500, 153.5640, 262
   rx0_flit[3], in, west, M6, 0.1500, 153.3600, 263
   rx0_flit[2], in, west, M4, 0.1500, 153.1800, 264
   rx0_flit[1], in, west, M6, 0.1500, 152.9760, 265
   rx0_flit[0], in, west, M4, 0.1500, 152.7960, 266
   rx1_credit[3], out, west, M6, 0.1500, 152.5920, 267
   rx1_credit[2], out, west, M4, 0.1500, 152.4120, 268
   rx1_credit[1], out, west, M6, 0.1500, 152.2080, 269
   rx1_credit[0], out, west, M4, 0.1500, 152.0280, 270
   rx1_far_ready, in, west, M6, 0.1500, 151.8240, 271
   rx1_valid, in, west, M4, 0.1500, 151.6440, 272
   rx1_head, in, west, M6, 0.1500, 151.4400, 273
   rx1_tail, in, west, M4, 0.1500, 151.2600, 274
   rx1_vc[1], in, west, M6, 0.1500, 151.0560, 275
   rx1_vc[0], in, west, M4, 0.1500, 150.8760, 276
   rx1_flit[255], in, west, M6, 0.1500, 150.6720, 277
   rx1_flit[254], in, west, M4, 0.1500, 150.4920, 278
   rx1_flit[253], in, west, M6, 0.1500, 150.2880, 279
   rx1_flit[252], in, west, M4, 0.1500, 150.1080, 280
   rx1_flit[251], in, west, M6, 0.1500, 149.9040, 281
   rx1_flit[250], in, west, M4, 0.1500, 149.7240, 282
   rx1_flit[249], in, west, M6, 0.1500, 149.5200, 283
   rx1_flit[248], in, west, M4, 0.1500, 149.3400, 284
   rx1_flit[247], in, west, M6, 0.1500, 149.1360, 285
   rx1_flit[246], in, west, M4, 0.1500, 148.9560, 286
   rx1_flit[245], in, west, M6, 0.1500, 148.7520, 287
   rx1_flit[244], in, west, M4, 0.1500, 148.5720, 288
   rx1_flit[243], in, west, M6, 0.1500, 148.3680, 289
   rx1_flit[242], in, west, M4, 0.1500, 148.1880, 290
   rx1_flit[241], in, west, M6, 0.1500, 147.9840, 291
   rx1_flit[240], in, west, M4, 0.1500, 147.8040, 292
   rx1_flit[239], in, west, M6, 0.1500, 147.6000, 293
   rx1_flit[238], in, west, M4, 0.1500, 147.4200, 294
   rx1_flit[237], in, west, M6, 0.1500, 147.2160, 295
   rx1_flit[236], in, west, M4, 0.1500, 147.0360, 296
   rx1_flit[235], in, west, M6, 0.1500, 146.8320, 297
   rx1_flit[234], in, west, M4, 0.1500, 146.6520, 298
   rx1_flit[233], in, west, M6, 0.1500, 146.4480, 299
   rx1_flit[232], in, west, M4, 0.1500, 146.2680, 300
   rx1_flit[231], in, west, M6, 0.1500, 146.0640, 301
   rx1_flit[230], in, west, M4, 0.1500, 145.8840, 302
   rx1_flit[229], in, west, M6, 0.1500, 145.6800, 303
   rx1_flit[228], in, west, M4, 0.1500, 145.5000, 304
   rx1_flit[227], in, west, M6, 0.1500, 145.2960, 305
   rx1_flit[226], in, west, M4, 0.1500, 145.1160, 306
   rx1_flit[225], in, west, M6, 0.1500, 144.9120, 307
   rx1_flit[224], in, west, M4, 0.1500, 144.7320, 308
   rx1_flit[223], in, west, M6, 0.1500, 144.5280, 309
   rx1_flit[222], in, west, M4, 0.1500, 144.3480, 310
   rx1_flit[221], in, west, M6, 0.1500, 144.1440, 311
   rx1_flit[220], in, west, M4, 0.1500, 143.9640, 312
   rx1_flit[219], in, west, M6, 0.1500, 143.7600, 313
   rx1_flit[218], in, west, M4, 0.1500, 143.5800, 314
   rx1_flit[217], in, west, M6, 0.1500, 143.3760, 315
   rx1_flit[216], in, west, M4, 0.1500, 143.1960, 316
   rx1_flit[215], in, west, M6, 0.1500, 142.9920, 317
   rx1_flit[214], in, west, M4, 0.1500, 142.8120, 318
   rx1_flit[213], in, west, M6, 0.1500, 142.6080, 319
   rx1_flit[212], in, west, M4, 0.1500, 142.4280, 320
   rx1_flit[211], in, west, M6, 0.1500, 142.2880, 321
   rx1_flit[210], in, west, M4, 0.1500, 142.0440, 322
   rx1_flit[209], in, west, M6, 0.1500, 141.9040, 323
   rx1_flit[208], in, west, M4, 0.1500, 141.6600, 324
   rx1_flit[207], in, west, M6, 0.1500, 141.5200, 325
   rx1_flit[206], in, west, M4, 0.1500, 141.3240, 326
   rx1_flit[205], in, west, M6, 0.1500, 141.1360, 327
   rx1_flit[204], in, west, M4, 0.1500, 140.9400, 328
   rx1_flit[203], in, west, M6, 0.1500, 140.7520, 329
   rx1_flit[202], in, west, M4, 0.1500, 140.5560, 330
   rx1_flit[201], in, west, M6, 0.1500, 140.3680, 331
   rx1_flit[200], in, west, M4, 0.1500, 140.1720, 332
   rx1_flit[199], in, west, M6, 0.1500, 139.9840, 333
   rx1_flit[198], in, west, M4, 0.1500, 139.7880, 334
   rx1_flit[197], in, west, M6, 0.1500, 139.6000, 335
   rx1_flit[196], in, west, M4, 0.1500, 139.4040, 336
   rx1_flit[195], in, west, M6, 0.1500, 139.2160, 337
   rx1_flit[194], in, west, M4, 0.1500, 139.0200, 338
   rx1_flit[193], in, west, M6, 0.1500, 138.8320, 339
   rx1_flit[192], in, west, M4, 0.1500, 138.6360, 340
   rx1_flit[191], in, west, M6, 0.1500, 138.4480, 341
   rx1_flit[190], in, west, M4, 0.1500, 138.2520, 342
   rx1_flit[189], in, west, M6, 0.1500, 138.0640, 343
   rx1_flit[188], in, west, M4, 0.1500, 137.8680, 344
   rx1_flit[187], in, west, M6, 0.1500, 137.6800, 345
   rx1_flit[186], in, west, M4, 0.1500, 137.4840, 346
   rx1_flit[185], in, west, M6, 0.1500, 137.2960, 347
   rx1_flit[184], in, west, M4, 0.1500, 137.1000, 348
   rx1_flit[183], in, west, M6, 0.1500, 136.9120, 349
   rx1_flit[182], in, west, M4, 0.1500, 136.7160, 350
   rx1_flit[181], in, west, M6, 0.1500, 136.5280, 351
   rx1_flit[180], in, west, M4, 0.1500, 136.3320, 352
   rx1_flit[179], in, west, M6, 0.1500, 136.1440, 353
   rx1_flit[178], in, west, M4, 0.1500, 135.9480, 354
   rx1_flit[177], in, west, M6, 0.1500, 135.7600, 355
   rx1_flit[176], in, west, M4, 0.1500, 135.5640, 356
   rx1_flit[175], in, west, M6, 0.1500, 135.3760, 357
   rx1_flit[174], in, west, M4, 0.1500, 135.1800, 358
   rx1_flit[173], in, west, M6, 0.1500, 134.9920, 359
   rx1_flit[172], in, west, M4, 0.1500, 134.7960, 360
   rx1_flit[171], in, west, M6, 0.1500, 134.6080, 361
   rx1_flit[170], in, west, M4, 0.1500, 134.4120, 362
   rx1_flit[169], in, west, M6, 0.1500, 134.2240, 363
   rx1_flit[168], in, west, M4, 0.1500, 134.0280, 364
   rx1_flit[167], in, west, M6, 0.1500, 133.8400, 365
   rx1_flit[166], in, west, M4, 0.1500, 133.6440, 366
   rx1_flit[165], in, west, M6, 0.1500, 133.4560, 367
   rx1_flit[164], in, west, M4, 0.1500, 133.2600, 368
   rx1_flit[163], in, west, M6, 0.1500, 133.0720, 369
   rx1_flit[162], in, west, M4, 0.1500, 132.8760, 370
   rx1_flit[161], in, west, M6, 0.1500, 132.6880, 371
   rx1_flit[160], in, west, M4, 0.1500, 132.4920, 372
   rx1_flit[159], in, west, M6, 0.1500, 132.3040, 373
   rx1_flit[158], in, west, M4, 0.1500, 132.1080, 374
   rx1_flit[157], in, west, M6, 0.1500, 131.9200, 375
   rx1_flit[156], in, west, M4, 0.1500, 131.7240, 376
   rx1_flit[155], in, west, M6, 0.1500, 131.5360, 377
   rx1_flit[154], in, west, M4, 0.1500, 131.3400, 378
   rx1_flit[153], in, west, M6, 0.1500, 131.1520, 379
   rx1_flit[152], in, west, M4, 0.1500, 130.9560, 380
   rx1_flit[151], in, west, M6, 0.1500, 130.7680, 381
   rx1_flit[150], in, west, M4, 0.1500, 130.5720, 382
   rx1_flit[149], in, west, M6, 0.1500, 130.3840, 383
   rx1_flit[148], in, west, M4, 0.1500, 130.1880, 384
   rx1_flit[147], in, west, M6, 0.1500, 130.0000, 385
   rx1_flit[146], in, west, M4, 0.1500, 129.8040, 386
   rx1_flit[145], in, west, M6, 0.1500, 129.6160, 387
   rx1_flit[144], in, west, M4, 0.1500, 129.4200, 388
   rx1_flit[143], in, west, M6, 0.1500, 129.2320, 389
   rx1_flit[142], in, west, M4, 0.1500, 129.0360, 390
   rx1_flit[141], in, west, M6, 0.1500, 128.8480, 391
   rx1_flit[140], in, west, M4, 0.1500, 128.6520, 392
   rx1_flit[139], in, west, M6, 0.1500, 128.4640, 393
   rx1_flit[138], in, west, M4, 0.1500, 128.2680, 394
   rx1_flit[137], in, west, M6, 0.1500, 128.0800, 395
   rx1_flit[136], in, west, M4, 0.1500, 127.8840, 396
   rx1_flit[135], in, west, M6, 0.1500, 127.6960, 397
   rx1_flit[134], in, west, M4, 0.1500, 127.5480, 398
   rx1_flit[133], in, west, M6, 0.1500, 127.3120, 399
   rx1_flit[132], in, west, M4, 0.1500, 127.1640, 400
   rx1_flit[131], in, west, M6, 0.1500, 126.9280, 401
   rx1_flit[130], in, west, M4, 0.1500, 126.7800, 402
   rx1_flit[129], in, west, M6, 0.1500, 126.5440, 403
   rx1_flit[128], in, west, M4, 0.1500, 126.3960, 404
   rx1_flit[127], in, west, M6, 0.1500, 126.1600, 405
   rx1_flit[126], in, west, M4, 0.1500, 126.0120, 406
   rx1_flit[125], in, west, M6, 0.1500, 125.7760, 407
   rx1_flit[124], in, west, M4, 0.1500, 125.6280, 408
   rx1_flit[123], in, west, M6, 0.1500, 125.3920, 409
   rx1_flit[122], in, west, M4, 0.1500, 125.2440, 410
   rx1_flit[121], in, west, M6, 0.1500, 125.0080, 411
   rx1_flit[120], in, west, M4, 0.1500, 124.8600, 412
   rx1_flit[119], in, west, M6, 0.1500, 124.6240, 413
   rx1_flit[118], in, west, M4, 0.1500, 124.4760, 414
   rx1_flit[117], in, west, M6, 0.1500, 124.2400, 415
   rx1_flit[116], in, west, M4, 0.1500, 124.0920, 416
   rx1_flit[115], in, west, M6, 0.1500, 123.9200, 417
   rx1_flit[114], in, west, M4, 0.1500, 123.7080, 418
   rx1_flit[113], in, west, M6, 0.1500, 123.5360, 419
   rx1_flit[112], in, west, M4, 0.1500, 123.3240, 420
   rx1_flit[111], in, west, M6, 0.1500, 123.1520, 421
   rx1_flit[110], in, west, M4, 0.1500, 122.9400, 422
   rx1_flit[109], in, west, M6, 0.1500, 122.7680, 423
   rx1_flit[108], in, west, M4, 0.1500, 122.5560, 424
   rx1_flit[107], in, west, M6, 0.1500, 122.3840, 425
   rx1_flit[106], in, west, M4, 0.1500, 122.1720, 426
   rx1_flit[105], in, west, M6, 0.1500, 122.0000, 427
   rx1_flit[104], in, west, M4, 0.1500, 121.7880, 428
   rx1_flit[103], in, west, M6, 0.1500, 121.6160, 429
   rx1_flit[102], in, west, M4, 0.1500, 121.4040, 430
   rx1_flit[101], in, west, M6, 0.1500, 121.2320, 431
   rx1_flit[100], in, west, M4, 0.1500, 121.0200, 432
   rx1_flit[99], in, west, M6, 0.1500, 120.8480, 433
   rx1_flit[98], in, west, M4, 0.1500, 120.6360, 434
   rx1_flit[97], in, west, M6, 0.1500, 120.4640, 435
   rx1_flit[96], in, west, M4, 0.1500, 120.2520, 436
   rx1_flit[95], in, west, M6, 0.1500, 120.0800, 437
   rx1_flit[94], in, west, M4, 0.1500, 119.8680, 438
   rx1_flit[93], in, west, M6, 0.1500, 119.6960, 439
   rx1_flit[92], in, west, M4, 0.1500, 119.4840, 440
   rx1_flit[91], in, west, M6, 0.1500, 119.3120, 441
   rx1_flit[90], in, west, M4, 0.1500, 119.1000, 442
   rx1_flit[89], in, west, M6, 0.1500, 118.9280, 443
   rx1_flit[88], in, west, M4, 0.1500, 118.7160, 444
   rx1_flit[87], in, west, M6, 0.1500, 118.5440, 445
   rx1_flit[86], in, west, M4, 0.1500, 118.3320, 446
   rx1_flit[85], in, west, M6, 0.1500, 118.1600, 447
   rx1_flit[84], in, west, M4, 0.1500, 117.9480, 448
   rx1_flit[83], in, west, M6, 0.1500, 117.7760, 449
   rx1_flit[82], in, west, M4, 0.1500, 117.5640, 450
   rx1_flit[81], in, west, M6, 0.1500, 117.3920, 451
   rx1_flit[80], in, west, M4, 0.1500, 117.1800, 452
   rx1_flit[79], in, west, M6, 0.1500, 117.0080, 453
   rx1_flit[78], in, west, M4, 0.1500, 116.7960, 454
   rx1_flit[77], in, west, M6, 0.1500, 116.6240, 455
   rx1_flit[76], in, west, M4, 0.1500, 116.4120, 456
   rx1_flit[75], in, west, M6, 0.1500, 116.2400, 457
   rx1_flit[74], in, west, M4, 0.1500, 116.0280, 458
   rx1_flit[73], in, west, M6, 0.1500, 115.8560, 459
   rx1_flit[72], in, west, M4, 0.1500, 115.6440, 460
   rx1_flit[71], in, west, M6, 0.1500, 115.4720, 461
   rx1_flit[70], in, west, M4, 0.1500, 115.2600, 462
   rx1_flit[69], in, west, M6, 0.1500, 115.0880, 463
   rx1_flit[68], in, west, M4, 0.1500, 114.8760, 464
   rx1_flit[67], in, west, M6, 0.1500, 114.7040, 465
   rx1_flit[66], in, west, M4, 0.1500, 114.4920, 466
   rx1_flit[65], in, west, M6, 0.1500, 114.3200, 467
   rx1_flit[64], in, west, M4, 0.1500, 114.1080, 468
   rx1_flit[63], in, west, M6, 0.1500, 113.9360, 469
   rx1_flit[62], in, west, M4, 0.1500, 113.7720, 470
   rx1_flit[61], in, west, M6, 0.1500, 113.5520, 471
   rx1_flit[60], in, west, M4, 0.1500, 113.3880, 472
   rx1_flit[59], in, west, M6, 0.1500, 113.1680, 473
   rx1_flit[58], in, west, M4, 0.1500, 113.0040, 474
   rx1_flit[57], in, west, M6, 0.1500, 112.7840, 475
   rx1_flit[56], in, west, M4, 0.1500, 112.6200, 476
   rx1_flit[55], in, west, M6, 0.1500, 112.4000, 477
   rx1_flit[54], in, west, M4, 0.1500, 112.2360, 478
   rx1_flit[53], in, west, M6, 0.1500, 112.0160, 479
   rx1_flit[52], in, west, M4, 0.1500, 111.8520, 480
   rx1_flit[51], in, west, M6, 0.1500, 111.6320, 481
   rx1_flit[50], in, west, M4, 0.1500, 111.4680, 482
   rx1_flit[49], in, west, M6, 0.1500, 111.2480, 483
   rx1_flit[48], in, west, M4, 0.1500, 111.0840, 484
   rx1_flit[47], in, west, M6, 0.1500, 110.8640, 485
   rx1_flit[46], in, west, M4, 0.1500, 110.7000, 486
   rx1_flit[45], in, west, M6, 0.1500, 110.4800, 487
   rx1_flit[44], in, west, M4, 0.1500, 110.3160, 488
   rx1_flit[43], in, west, M6, 0.1500, 110.0960, 489
   rx1_flit[42], in, west, M4, 0.1500, 109.9320, 490
   rx1_flit[41], in, west, M6, 0.1500, 109.7120, 491
   rx1_flit[40], in, west, M4, 0.1500, 109.5480, 492
   rx1_flit[39], in, west, M6, 0.1500, 109.3280, 493
   rx1_flit[38], in, west, M4, 0.1500, 109.1640, 494
   rx1_flit[37], in, west, M6, 0.1500, 108.9440, 495
   rx1_flit[36], in, west, M4, 0.1500, 108.7800, 496
   rx1_flit[35], in, west, M6, 0.1500, 108.5600, 497
   rx1_flit[34], in, west, M4, 0.1500, 108.3960, 498
   rx1_flit[33], in, west, M6, 0.1500, 108.1760, 499
   rx1_flit[32], in, west, M4, 0.1500, 108.0120, 500
   rx1_flit[31], in, west, M6, 0.1500, 107.7920, 501
   rx1_flit[30], in, west, M4, 0.1500, 107.6280, 502
   rx1_flit[29], in, west, M6, 0.1500, 107.4080, 503
   rx1_flit[28], in, west, M4, 0.1500, 107.2440, 504
   rx1_flit[27], in, west, M6, 0.1500, 107.0240, 505
   rx1_flit[26], in, west, M4, 0.1500, 106.8600, 506
   rx1_flit[25], in, west, M6, 0.1500, 106.6400, 507
   rx1_flit[24], in, west, M4, 0.1500, 106.4760, 508
   rx1_flit[23], in, west, M6, 0.1500, 106.2560, 509
   rx1_flit[22], in, west, M4, 0.1500, 106.0920, 510
   rx1_flit[21], in, west, M6, 0.1500, 105.8720, 511
   rx1_flit[20], in, west, M4, 0.1500, 105.7080, 512
   rx1_flit[19], in, west, M6, 0.1500, 105.5520, 513
   rx1_flit[18], in, west, M4, 0.1500, 105.3240, 514
   rx1_flit[17], in, west, M6, 0.1500, 105.1680, 515
   rx1_flit[16], in, west, M4, 0.1500, 104.9400, 516
   rx1_flit[15], in, west, M6, 0.1500, 104.7840, 517
   rx1_flit[14], in, west, M4, 0.1500, 104.5560, 518
   rx1_flit[13], in, west, M6, 0.1500, 104.4000, 519
   rx1_flit[12], in, west, M4, 0.1500, 104.1720, 520
   rx1_flit[11], in, west, M6, 0.1500, 104.0160, 521
   rx1_flit[10], in, west, M4, 0.1500, 103.7880, 522
   rx1_flit[9], in, west, M6, 0.1500, 103.6320, 523
   rx1_flit[8], in, west, M4, 0.1500, 103.4040, 524
   rx1_flit[7], in, west, M6, 0.1500, 103.2480, 525
   rx1_flit[6], in, west, M4, 0.1500, 103.0200, 526
   rx1_flit[5], in, west, M6, 0.1500, 102.8640, 527
   rx1_flit[4], in, west, M4, 0.1500, 102.6360, 528
   rx1_flit[3], in, west, M6, 0.1500, 102.4800, 529
   rx1_flit[2], in, west, M4, 0.1500, 102.2520, 530
   rx1_flit[1], in, west, M6, 0.1500, 102.0960, 531
   rx1_flit[0], in, west, M4, 0.1500, 101.8680, 532
   rx2_credit[3], out, west, M6, 0.1500, 101.7120, 533
   rx2_credit[2], out, west, M4, 0.1500, 101.4840, 534
   rx2_credit[1], out, west, M6, 0.1500, 101.3280, 535
   rx2_credit[0], out, west, M4, 0.1500, 101.1000, 536
   rx2_far_ready, in, west, M6, 0.1500, 100.9440, 537
   rx2_valid, in, west, M4, 0.1500, 100.7160, 538
   rx2_head, in, west, M6, 0.1500, 100.5600, 539
   rx2_tail, in, west, M4, 0.1500, 100.3320, 540
   rx2_vc[1], in, west, M6, 0.1500, 100.1760, 541
   rx2_vc[0], in, west, M4, 0.1500, 99.9960, 542
   rx2_flit[255], in, west, M6, 0.1500, 99.7920, 543
   rx2_flit[254], in, west, M4, 0.1500, 99.6120, 544
   rx2_flit[253], in, west, M6, 0.1500, 99.4080, 545
   rx2_flit[252], in, west, M4, 0.1500, 99.2280, 546
   rx2_flit[251], in, west, M6, 0.1500, 99.0240, 547
   rx2_flit[250], in, west, M4, 0.1500, 98.8440, 548
   rx2_flit[249], in, west, M6, 0.1500, 98.6400, 549
   rx2_flit[248], in, west, M4, 0.1500, 98.4600, 550
   rx2_flit[247], in, west, M6, 0.1500, 98.2560, 551
   rx2_flit[246], in, west, M4, 0.1500, 98.0760, 552
   rx2_flit[245], in, west, M6, 0.1500, 97.8720, 553
   rx2_flit[244], in, west, M4, 0.1500, 97.6920, 554
   rx2_flit[243], in, west, M6, 0.1500, 97.4880, 555
   rx2_flit[242], in, west, M4, 0.1500, 97.3080, 556
   rx2_flit[241], in, west, M6, 0.1500, 97.1040, 557
   rx2_flit[240], in, west, M4, 0.1500, 96.9240, 558
   rx2_flit[239], in, west, M6, 0.1500, 96.7200, 559
   rx2_flit[238], in, west, M4, 0.1500, 96.5400, 560
   rx2_flit[237], in, west, M6, 0.1500, 96.3360, 561
   rx2_flit[236], in, west, M4, 0.1500, 96.1560, 562
   rx2_flit[235], in, west, M6, 0.1500, 95.9520, 563
   rx2_flit[234], in, west, M4, 0.1500, 95.7720, 564
   rx2_flit[233], in, west, M6, 0.1500, 95.5680, 565
   rx2_flit[232], in, west, M4, 0.1500, 95.3880, 566
   rx2_flit[231], in, west, M6, 0.1500, 95.1840, 567
   rx2_flit[230], in, west, M4, 0.1500, 95.0040, 568
   rx2_flit[229], in, west, M6, 0.1500, 94.8000, 569
   rx2_flit[228], in, west, M4, 0.1500, 94.6200, 570
   rx2_flit[227], in, west, M6, 0.1500, 94.4160, 571
   rx2_flit[226], in, west, M4, 0.1500, 94.2360, 572
   rx2_flit[225], in, west, M6, 0.1500, 94.0320, 573
   rx2_flit[224], in, west, M4, 0.1500, 93.8520, 574
   rx2_flit[223], in, west, M6, 0.1500, 93.6480, 575
   rx2_flit[222], in, west, M4, 0.1500, 93.4680, 576
   rx2_flit[221], in, west, M6, 0.1500, 93.2640, 577
   rx2_flit[220], in, west, M4, 0.1500, 93.0840, 578
   rx2_flit[219], in, west, M6, 0.1500, 92.8800, 579
   rx2_flit[218], in, west, M4, 0.1500, 92.7000, 580
   rx2_flit[217], in, west, M6, 0.1500, 92.4960, 581
   rx2_flit[216], in, west, M4, 0.1500, 92.3160, 582
   rx2_flit[215], in, west, M6, 0.1500, 92.1120, 583
   rx2_flit[214], in, west, M4, 0.1500, 91.9320, 584
   rx2_flit[213], in, west, M6, 0.1500, 91.7280, 585
   rx2_flit[212], in, west, M4, 0.1500, 91.5480, 586
   rx2_flit[211], in, west, M6, 0.1500, 91.3440, 587
   rx2_flit[210], in, west, M4, 0.1500, 91.1640, 588
   rx2_flit[209], in, west, M6, 0.1500, 90.9600, 589
   rx2_flit[208], in, west, M4, 0.1500, 90.7800, 590
   rx2_flit[207], in, west, M6, 0.1500, 90.5760, 591
   rx2_flit[206], in, west, M4, 0.1500, 90.3960, 592
   rx2_flit[205], in, west, M6, 0.1500, 90.1920, 593
   rx2_flit[204], in, west, M4, 0.1500, 90.0120, 594
   rx2_flit[203], in, west, M6, 0.1500, 89.8080, 595
   rx2_flit[202], in, west, M4, 0.1500, 89.6280, 596
   rx2_flit[201], in, west, M6, 0.1500, 89.4240, 597
   rx2_flit[200], in, west, M4, 0.1500, 89.2440, 598
   rx2_flit[199], in, west, M6, 0.1500, 89.0400, 599
   rx2_flit[198], in, west, M4, 0.1500, 88.8600, 600
   rx2_flit[197], in, west, M6, 0.1500, 88.6560, 601
   rx2_flit[196], in, west, M4, 0.1500, 88.4760, 602
   rx2_flit[195], in, west, M6, 0.1500, 88.2720, 603
   rx2_flit[194], in, west, M4, 0.1500, 88.0920, 604
   rx2_flit[193], in, west, M6, 0.1500, 87.8880, 605
   rx2_flit[192], in, west, M4, 0.1500, 87.7080, 606
   rx2_flit[191], in, west, M6, 0.1500, 87.5040, 607
   rx2_flit[190], in, west, M4, 0.1500, 87.3240, 608
   rx2_flit[189], in, west, M6, 0.1500, 87.1840, 609
   rx2_flit[188], in, west, M4, 0.1500, 86.9400, 610
   rx2_flit[187], in, west, M6, 0.1500, 86.8000, 611
   rx2_flit[186], in, west, M4, 0.1500, 86.5560, 612
   rx2_flit[185], in, west, M6, 0.1500, 86.4160, 613
   rx2_flit[184], in, west, M4, 0.1500, 86.2200, 614
   rx2_flit[183], in, west, M6, 0.1500, 86.0320, 615
   rx2_flit[182], in, west, M4, 0.1500, 85.8360, 616
   rx2_flit[181], in, west, M6, 0.1500, 85.6480, 617
   rx2_flit[180], in, west, M4, 0.1500, 85.4520, 618
   rx2_flit[179], in, west, M6, 0.1500, 85.2640, 619
   rx2_flit[178], in, west, M4, 0.1500, 85.0680, 620
   rx2_flit[177], in, west, M6, 0.1500, 84.8800, 621
   rx2_flit[176], in, west, M4, 0.1500, 84.6840, 622
   rx2_flit[175], in, west, M6, 0.1500, 84.4960, 623
   rx2_flit[174], in, west, M4, 0.1500, 84.3000, 624
   rx2_flit[173], in, west, M6, 0.1500, 84.1120, 625
   rx2_flit[172], in, west, M4, 0.1500, 83.9160, 626
   rx2_flit[171], in, west, M6, 0.1500, 83.7280, 627
   rx2_flit[170], in, west, M4, 0.1500, 83.5320, 628
   rx2_flit[169], in, west, M6, 0.1500, 83.3440, 629
   rx2_flit[168], in, west, M4, 0.1500, 83.1480, 630
   rx2_flit[167], in, west, M6, 0.1500, 82.9600, 631
   rx2_flit[166], in, west, M4, 0.1500, 82.7640, 632
   rx2_flit[165], in, west, M6, 0.1500, 82.5760, 633
   rx2_flit[164], in, west, M4, 0.1500, 82.3800, 634
   rx2_flit[163], in, west, M6, 0.1500, 82.1920, 635
   rx2_flit[162], in, west, M4, 0.1500, 81.9960, 636
   rx2_flit[161], in, west, M6, 0.1500, 81.8080, 637
   rx2_flit[160], in, west, M4, 0.1500, 81.6120, 638
   rx2_flit[159], in, west, M6, 0.1500, 81.4240, 639
   rx2_flit[158], in, west, M4, 0.1500, 81.2280, 640
   rx2_flit[157], in, west, M6, 0.1500, 81.0400, 641
   rx2_flit[156], in, west, M4, 0.1500, 80.8440, 642
   rx2_flit[155], in, west, M6, 0.1500, 80.6560, 643
   rx2_flit[154], in, west, M4, 0.1500, 80.4600, 644
   rx2_flit[153], in, west, M6, 0.1500, 80.2720, 645
   rx2_flit[152], in, west, M4, 0.1500, 80.0760, 646
   rx2_flit[151], in, west, M6, 0.1500, 79.8880, 647
   rx2_flit[150], in, west, M4, 0.1500, 79.6920, 648
   rx2_flit[149], in, west, M6, 0.1500, 79.5040, 649
   rx2_flit[148], in, west, M4, 0.1500, 79.3080, 650
   rx2_flit[147], in, west, M6, 0.1500, 79.1200, 651
   rx2_flit[146], in, west, M4, 0.1500, 78.9240, 652
   rx2_flit[145], in, west, M6, 0.1500, 78.7360, 653
   rx2_flit[144], in, west, M4, 0.1500, 78.5400, 654
   rx2_flit[143], in, west, M6, 0.1500, 78.3520, 655
   rx2_flit[142], in, west, M4, 0.1500, 78.1560, 656
   rx2_flit[141], in, west, M6, 0.1500, 77.9680, 657
   rx2_flit[140], in, west, M4, 0.1500, 77.7720, 658
   rx2_flit[139], in, west, M6, 0.1500, 77.5840, 659
   rx2_flit[138], in, west, M4, 0.1500, 77.3880, 660
   rx2_flit[137], in, west, M6, 0.1500, 77.2000, 661
   rx2_flit[136], in, west, M4, 0.1500, 77.0040, 662
   rx2_flit[135], in, west, M6, 0.1500, 76.8160, 663
   rx2_flit[134], in, west, M4, 0.1500, 76.6200, 664
   rx2_flit[133], in, west, M6, 0.1500, 76.4320, 665
   rx2_flit[132], in, west, M4, 0.1500, 76.2360, 666
   rx2_flit[131], in, west, M6, 0.1500, 76.0480, 667
   rx2_flit[130], in, west, M4, 0.1500, 75.8520, 668
   rx2_flit[129], in, west, M6, 0.1500, 75.6640, 669
   rx2_flit[128], in, west, M4, 0.1500, 75.4680, 670
   rx2_flit[127], in, west, M6, 0.1500, 75.2800, 671
   rx2_flit[126], in, west, M4, 0.1500, 75.0840, 672
   rx2_flit[125], in, west, M6, 0.1500, 74.8960, 673
   rx2_flit[124], in, west, M4, 0.1500, 74.7000, 674
   rx2_flit[123], in, west, M6, 0.1500, 74.5120, 675
   rx2_flit[122], in, west, M4, 0.1500, 74.3160, 676
   rx2_flit[121], in, west, M6, 0.1500, 74.1280, 677
   rx2_flit[120], in, west, M4, 0.1500, 73.9320, 678
   rx2_flit[119], in, west, M6, 0.1500, 73.7440, 679
   rx2_flit[118], in, west, M4, 0.1500, 73.5480, 680
   rx2_flit[117], in, west, M6, 0.1500, 73.3600, 681
   rx2_flit[116], in, west, M4, 0.1500, 73.1640, 682
   rx2_flit[115], in, west, M6, 0.1500, 72.9760, 683
   rx2_flit[114], in, west, M4, 0.1500, 72.7800, 684
   rx2_flit[113], in, west, M6, 0.1500, 72.5920, 685
   rx2_flit[112], in, west, M4, 0.1500, 72.4440, 686
   rx2_flit[111], in, west, M6, 0.1500, 72.2080, 687
   rx2_flit[110], in, west, M4, 0.1500, 72.0600, 688
   rx2_flit[109], in, west, M6, 0.1500, 71.8240, 689
   rx2_flit[108], in, west, M4, 0.1500, 71.6760, 690
   rx2_flit[107], in, west, M6, 0.1500, 71.4400, 691
   rx2_flit[106], in, west, M4, 0.1500, 71.2920, 692
   rx2_flit[105], in, west, M6, 0.1500, 71.0560, 693
   rx2_flit[104], in, west, M4, 0.1500, 70.9080, 694
   rx2_flit[103], in, west, M6, 0.1500, 70.6720, 695
   rx2_flit[102], in, west, M4, 0.1500, 70.5240, 696
   rx2_flit[101], in, west, M6, 0.1500, 70.2880, 697
   rx2_flit[100], in, west, M4, 0.1500, 70.1400, 698
   rx2_flit[99], in, west, M6, 0.1500, 69.9040, 699
   rx2_flit[98], in, west, M4, 0.1500, 69.7560, 700
   rx2_flit[97], in, west, M6, 0.1500, 69.5200, 701
   rx2_flit[96], in, west, M4, 0.1500, 69.3720, 702
   rx2_flit[95], in, west, M6, 0.1500, 69.1360, 703
   rx2_flit[94], in, west, M4, 0.1500, 68.9880, 704
   rx2_flit[93], in, west, M6, 0.1500, 68.8160, 705
   rx2_flit[92], in, west, M4, 0.1500, 68.6040, 706
   rx2_flit[91], in, west, M6, 0.1500, 68.4320, 707
   rx2_flit[90], in, west, M4, 0.1500, 68.2200, 708
   rx2_flit[89], in, west, M6, 0.1500, 68.0480, 709
   rx2_flit[88], in, west, M4, 0.1500, 67.8360, 710
   rx2_flit[87], in, west, M6, 0.1500, 67.6640, 711
   rx2_flit[86], in, west, M4, 0.1500, 67.4520, 712
   rx2_flit[85], in, west, M6, 0.1500, 67.2800, 713
   rx2_flit[84], in, west, M4, 0.1500, 67.0680, 714
   rx2_flit[83], in, west, M6, 0.1500, 66.8960, 715
   rx2_flit[82], in, west, M4, 0.1500, 66.6840, 716
   rx2_flit[81], in, west, M6, 0.1500, 66.5120, 717
   rx2_flit[80], in, west, M4, 0.1500, 66.3000, 718
   rx2_flit[79], in, west, M6, 0.1500, 66.1280, 719
   rx2_flit[78], in, west, M4, 0.1500, 65.9160, 720
   rx2_flit[77], in, west, M6, 0.1500, 65.7440, 721
   rx2_flit[76], in, west, M4, 0.1500, 65.5320, 722
   rx2_flit[75], in, west, M6, 0.1500, 65.3600, 723
   rx2_flit[74], in, west, M4, 0.1500, 65.1480, 724
   rx2_flit[73], in, west, M6, 0.1500, 64.9760, 725
   rx2_flit[72], in, west, M4, 0.1500, 64.7640, 726
   rx2_flit[71], in, west, M6, 0.1500, 64.5920, 727
   rx2_flit[70], in, west, M4, 0.1500, 64.3800, 728
   rx2_flit[69], in, west, M6, 0.1500, 64.2080, 729
   rx2_flit[68], in, west, M4, 0.1500, 63.9960, 730
   rx2_flit[67], in, west, M6, 0.1500, 63.8240, 731
   rx2_flit[66], in, west, M4, 0.1500, 63.6120, 732
   rx2_flit[65], in, west, M6, 0.1500, 63.4400, 733
   rx2_flit[64], in, west, M4, 0.1500, 63.2280, 734
   rx2_flit[63], in, west, M6, 0.1500, 63.0560, 735
   rx2_flit[62], in, west, M4, 0.1500, 62.8440, 736
   rx2_flit[61], in, west, M6, 0.1500, 62.6720, 737
   rx2_flit[60], in, west, M4, 0.1500, 62.4600, 738
   rx2_flit[59], in, west, M6, 0.1500, 62.2880, 739
   rx2_flit[58], in, west, M4, 0.1500, 62.0760, 740
   rx2_flit[57], in, west, M6, 0.1500, 61.9040, 741
   rx2_flit[56], in, west, M4, 0.1500, 61.6920, 742
   rx2_flit[55], in, west, M6, 0.1500, 61.5200, 743
   rx2_flit[54], in, west, M4, 0.1500, 61.3080, 744
   rx2_flit[53], in, west, M6, 0.1500, 61.1360, 745
   rx2_flit[52], in, west, M4, 0.1500, 60.9240, 746
   rx2_flit[51], in, west, M6, 0.1500, 60.7520, 747
   rx2_flit[50], in, west, M4, 0.1500, 60.5400, 748
   rx2_flit[49], in, west, M6, 0.1500, 60.3680, 749
   rx2_flit[48], in, west, M4, 0.1500, 60.1560, 750
   rx2_flit[47], in, west, M6, 0.1500, 59.9840, 751
   rx2_flit[46], in, west, M4, 0.1500, 59.7720, 752
   rx2_flit[45], in, west, M6, 0.1500, 59.6000, 753
   rx2_flit[44], in, west, M4, 0.1500, 59.3880, 754
   rx2_flit[43], in, west, M6, 0.1500, 59.2160, 755
   rx2_flit[42], in, west, M4, 0.1500, 59.0040, 756
   rx2_flit[41], in, west, M6, 0.1500, 58.8320, 757
   rx2_flit[40], in, west, M4, 0.1500, 58.6680, 758
   rx2_flit[39], in, west, M6, 0.1500, 58.4480, 759
   rx2_flit[38], in, west, M4, 0.1500, 58.2840, 760
   rx2_flit[37], in, west, M6, 0.1500, 58.0640, 761
   rx2_flit[36], in, west, M4, 0.1500, 57.9000, 762
   rx2_flit[35], in, west, M6, 0.1500, 57.6800, 763
   rx2_flit[34], in, west, M4, 0.1500, 57.5160, 764
   rx2_flit[33], in, west, M6, 0.1500, 57.2960, 765
   rx2_flit[32], in, west, M4, 0.1500, 57.1320, 766
   rx2_flit[31], in, west, M6, 0.1500, 56.9120, 767
   rx2_flit[30], in, west, M4, 0.1500, 56.7480, 768
   rx2_flit[29], in, west, M6, 0.1500, 56.5280, 769
   rx2_flit[28], in, west, M4, 0.1500, 56.3640, 770
   rx2_flit[27], in, west, M6, 0.1500, 56.1440, 771
   rx2_flit[26], in, west, M4, 0.1500, 55.9800, 772
   rx2_flit[25], in, west, M6, 0.1500, 55.7600, 773
   rx2_flit[24], in, west, M4, 0.1500, 55.5960, 774
   rx2_flit[23], in, west, M6, 0.1500, 55.3760, 775
   rx2_flit[22], in, west, M4, 0.1500, 55.2120, 776
   rx2_flit[21], in, west, M6, 0.1500, 54.9920, 777
   rx2_flit[20], in, west, M4, 0.1500, 54.8280, 778
   rx2_flit[19], in, west, M6, 0.1500, 54.6080, 779
   rx2_flit[18], in, west, M4, 0.1500, 54.4440, 780
   rx2_flit[17], in, west, M6, 0.1500, 54.2240, 781
   rx2_flit[16], in, west, M4, 0.1500, 54.0600, 782
   rx2_flit[15], in, west, M6, 0.1500, 53.8400, 783
   rx2_flit[14], in, west, M4, 0.1500, 53.6760, 784
   rx2_flit[13], in, west, M6, 0.1500, 53.4560, 785
   rx2_flit[12], in, west, M4, 0.1500, 53.2920, 786
   rx2_flit[11], in, west, M6, 0.1500, 53.0720, 787
   rx2_flit[10], in, west, M4, 0.1500, 52.9080, 788
   rx2_flit[9], in, west, M6, 0.1500, 52.6880, 789
   rx2_flit[8], in, west, M4, 0.1500, 52.5240, 790
   rx2_flit[7], in, west, M6, 0.1500, 52.3040, 791
   rx2_flit[6], in, west, M4, 0.1500, 52.1400, 792
   rx2_flit[5], in, west, M6, 0.1500, 51.9200, 793
   rx2_flit[4], in, west, M4, 0.1500, 51.7560, 794
   rx2_flit[3], in, west, M6, 0.1500, 51.5360, 795
   rx2_flit[2], in, west, M4, 0.1500, 51.3720, 796
   rx2_flit[1], in, west, M6, 0.1500, 51.1520, 797
   rx2_flit[0], in, west, M4, 0.1500, 50.9880, 798
   rx3_credit[3], out, west, M6, 0.1500, 50.7680, 799
   rx3_credit[2], out, west, M4, 0.1500, 50.6040, 800
   rx3_credit[1], out, west, M6, 0.1500, 50.4480, 801
   rx3_credit[0], out, west, M4, 0.1500, 50.2200, 802
   rx3_far_ready, in, west, M6, 0.1500, 50.0640, 803
   rx3_valid, in, west, M4, 0.1500, 49.8360, 804
   rx3_head, in, west, M6, 0.1500, 49.6800, 805
   rx3_tail, in, west, M4, 0.1500, 49.4520, 806
   rx3_vc[1], in, west, M6, 0.1500, 49.2960, 807
   rx3_vc[0], in, west, M4, 0.1500, 49.0680, 808
   rx3_flit[255], in, west, M6, 0.1500, 48.9120, 809
   rx3_flit[254], in, west, M4, 0.1500, 48.6840, 810
   rx3_flit[253], in, west, M6, 0.1500, 48.5280, 811
   rx3_flit[252], in, west, M4, 0.1500, 48.3000, 812
   rx3_flit[251], in, west, M6, 0.1500, 48.1440, 813
   rx3_flit[250], in, west, M4, 0.1500, 47.9160, 814
   rx3_flit[249], in, west, M6, 0.1500, 47.7600, 815
   rx3_flit[248], in, west, M4, 0.1500, 47.5320, 816
   rx3_flit[247], in, west, M6, 0.1500, 47.3760, 817
   rx3_flit[246], in, west, M4, 0.1500, 47.1480, 818
   rx3_flit[245], in, west, M6, 0.1500, 46.9920, 819
   rx3_flit[244], in, west, M4, 0.1500, 46.7640, 820
   rx3_flit[243], in, west, M6, 0.1500, 46.6080, 821
   rx3_flit[242], in, west, M4, 0.1500, 46.3800, 822
   rx3_flit[241], in, west, M6, 0.1500, 46.2240, 823
   rx3_flit[240], in, west, M4, 0.1500, 45.9960, 824
   rx3_flit[239], in, west, M6, 0.1500, 45.8400, 825
   rx3_flit[238], in, west, M4, 0.1500, 45.6120, 826
   rx3_flit[237], in, west, M6, 0.1500, 45.4560, 827
   rx3_flit[236], in, west, M4, 0.1500, 45.2280, 828
   rx3_flit[235], in, west, M6, 0.1500, 45.0720, 829
   rx3_flit[234], in, west, M4, 0.1500, 44.8440, 830
   rx3_flit[233], in, west, M6, 0.1500, 44.6880, 831
   rx3_flit[232], in, west, M4, 0.1500, 44.5080, 832
   rx3_flit[231], in, west, M6, 0.1500, 44.3040, 833
   rx3_flit[230], in, west, M4, 0.1500, 44.1240, 834
   rx3_flit[229], in, west, M6, 0.1500, 43.9200, 835
   rx3_flit[228], in, west, M4, 0.1500, 43.7400, 836
   rx3_flit[227], in, west, M6, 0.1500, 43.5360, 837
   rx3_flit[226], in, west, M4, 0.1500, 43.3560, 838
   rx3_flit[225], in, west, M6, 0.1500, 43.1520, 839
   rx3_flit[224], in, west, M4, 0.1500, 42.9720, 840
   rx3_flit[223], in, west, M6, 0.1500, 42.7680, 841
   rx3_flit[222], in, west, M4, 0.1500, 42.5880, 842
   rx3_flit[221], in, west, M6, 0.1500, 42.3840, 843
   rx3_flit[220], in, west, M4, 0.1500, 42.2040, 844
   rx3_flit[219], in, west, M6, 0.1500, 42.0000, 845
   rx3_flit[218], in, west, M4, 0.1500, 41.8200, 846
   rx3_flit[217], in, west, M6, 0.1500, 41.6160, 847
   rx3_flit[216], in, west, M4, 0.1500, 41.4360, 848
   rx3_flit[215], in, west, M6, 0.1500, 41.2320, 849
   rx3_flit[214], in, west, M4, 0.1500, 41.0520, 850
   rx3_flit[213], in, west, M6, 0.1500, 40.8480, 851
   rx3_flit[212], in, west, M4, 0.1500, 40.6680, 852
   rx3_flit[211], in, west, M6, 0.1500, 40.4640, 853
   rx3_flit[210], in, west, M4, 0.1500, 40.2840, 854
   rx3_flit[209], in, west, M6, 0.1500, 40.0800, 855
   rx3_flit[208], in, west, M4, 0.1500, 39.9000, 856
   rx3_flit[207], in, west, M6, 0.1500, 39.6960, 857
   rx3_flit[206], in, west, M4, 0.1500, 39.5160, 858
   rx3_flit[205], in, west, M6, 0.1500, 39.3120, 859
   rx3_flit[204], in, west, M4, 0.1500, 39.1320, 860
   rx3_flit[203], in, west, M6, 0.1500, 38.9280, 861
   rx3_flit[202], in, west, M4, 0.1500, 38.7480, 862
   rx3_flit[201], in, west, M6, 0.1500, 38.5440, 863
   rx3_flit[200], in, west, M4, 0.1500, 38.3640, 864
   rx3_flit[199], in, west, M6, 0.1500, 38.1600, 865
   rx3_flit[198], in, west, M4, 0.1500, 37.9800, 866
   rx3_flit[197], in, west, M6, 0.1500, 37.7760, 867
   rx3_flit[196], in, west, M4, 0.1500, 37.5960, 868
   rx3_flit[195], in, west, M6, 0.1500, 37.3920, 869
   rx3_flit[194], in, west, M4, 0.1500, 37.2120, 870
   rx3_flit[193], in, west, M6, 0.1500, 37.0080, 871
   rx3_flit[192], in, west, M4, 0.1500, 36.8280, 872
   rx3_flit[191], in, west, M6, 0.1500, 36.6240, 873
   rx3_flit[190], in, west, M4, 0.1500, 36.4440, 874
   rx3_flit[189], in, west, M6, 0.1500, 36.2400, 875
   rx3_flit[188], in, west, M4, 0.1500, 36.0600, 876
   rx3_flit[187], in, west, M6, 0.1500, 35.8560, 877
   rx3_flit[186], in, west, M4, 0.1500, 35.6760, 878
   rx3_flit[185], in, west, M6, 0.1500, 35.4720, 879
   rx3_flit[184], in, west, M4, 0.1500, 35.2920, 880
   rx3_flit[183], in, west, M6, 0.1500, 35.0880, 881
   rx3_flit[182], in, west, M4, 0.1500, 34.9080, 882
   rx3_flit[181], in, west, M6, 0.1500, 34.7040, 883
   rx3_flit[180], in, west, M4, 0.1500, 34.5240, 884
   rx3_flit[179], in, west, M6, 0.1500, 34.3200, 885
   rx3_flit[178], in, west, M4, 0.1500, 34.1400, 886
   rx3_flit[177], in, west, M6, 0.1500, 33.9360, 887
   rx3_flit[176], in, west, M4, 0.1500, 33.7560, 888
   rx3_flit[175], in, west, M6, 0.1500, 33.5520, 889
   rx3_flit[174], in, west, M4, 0.1500, 33.3720, 890
   rx3_flit[173], in, west, M6, 0.1500, 33.1680, 891
   rx3_flit[172], in, west, M4, 0.1500, 32.9880, 892
   rx3_flit[171], in, west, M6, 0.1500, 32.7840, 893
   rx3_flit[170], in, west, M4, 0.1500, 32.6040, 894
   rx3_flit[169], in, west, M6, 0.1500, 32.4000, 895
   rx3_flit[168], in, west, M4, 0.1500, 32.2200, 896
   rx3_flit[167], in, west, M6, 0.1500, 32.0800, 897
   rx3_flit[166], in, west, M4, 0.1500, 31.8360, 898
   rx3_flit[165], in, west, M6, 0.1500, 31.6960, 899
   rx3_flit[164], in, west, M4, 0.1500, 31.4520, 900
   rx3_flit[163], in, west, M6, 0.1500, 31.3120, 901
   rx3_flit[162], in, west, M4, 0.1500, 31.0680, 902
   rx3_flit[161], in, west, M6, 0.1500, 30.9280, 903
   rx3_flit[160], in, west, M4, 0.1500, 30.7320, 904
   rx3_flit[159], in, west, M6, 0.1500, 30.5440, 905
   rx3_flit[158], in, west, M4, 0.1500, 30.3480, 906
   rx3_flit[157], in, west, M6, 0.1500, 30.1600, 907
   rx3_flit[156], in, west, M4, 0.1500, 29.9640, 908
   rx3_flit[155], in, west, M6, 0.1500, 29.7760, 909
   rx3_flit[154], in, west, M4, 0.1500, 29.5800, 910
   rx3_flit[153], in, west, M6, 0.1500, 29.3920, 911
   rx3_flit[152], in, west, M4, 0.1500, 29.1960, 912
   rx3_flit[151], in, west, M6, 0.1500, 29.0080, 913
   rx3_flit[150], in, west, M4, 0.1500, 28.8120, 914
   rx3_flit[149], in, west, M6, 0.1500, 28.6240, 915
   rx3_flit[148], in, west, M4, 0.1500, 28.4280, 916
   rx3_flit[147], in, west, M6, 0.1500, 28.2400, 917
   rx3_flit[146], in, west, M4, 0.1500, 28.0440, 918
   rx3_flit[145], in, west, M6, 0.1500, 27.8560, 919
   rx3_flit[144], in, west, M4, 0.1500, 27.6600, 920
   rx3_flit[143], in, west, M6, 0.1500, 27.4720, 921
   rx3_flit[142], in, west, M4, 0.1500, 27.2760, 922
   rx3_flit[141], in, west, M6, 0.1500, 27.0880, 923
   rx3_flit[140], in, west, M4, 0.1500, 26.8920, 924
   rx3_flit[139], in, west, M6, 0.1500, 26.7040, 925
   rx3_flit[138], in, west, M4, 0.1500, 26.5080, 926
   rx3_flit[137], in, west, M6, 0.1500, 26.3200, 927
   rx3_flit[136], in, west, M4, 0.1500, 26.1240, 928
   rx3_flit[135], in, west, M6, 0.1500, 25.9360, 929
   rx3_flit[134], in, west, M4, 0.1500, 25.7400, 930
   rx3_flit[133], in, west, M6, 0.1500, 25.5520, 931
   rx3_flit[132], in, west, M4, 0.1500, 25.3560, 932
   rx3_flit[131], in, west, M6, 0.1500, 25.1680, 933
   rx3_flit[130], in, west, M4, 0.1500, 24.9720, 934
   rx3_flit[129], in, west, M6, 0.1500, 24.7840, 935
   rx3_flit[128], in, west, M4, 0.1500, 24.5880, 936
   rx3_flit[127], in, west, M6, 0.1500, 24.4000, 937
   rx3_flit[126], in, west, M4, 0.1500, 24.2040, 938
   rx3_flit[125], in, west, M6, 0.1500, 24.0160, 939
   rx3_flit[124], in, west, M4, 0.1500, 23.8200, 940
   rx3_flit[123], in, west, M6, 0.1500, 23.6320, 941
   rx3_flit[122], in, west, M4, 0.1500, 23.4360, 942
   rx3_flit[121], in, west, M6, 0.1500, 23.2480, 943
   rx3_flit[120], in, west, M4, 0.1500, 23.0520, 944
   rx3_flit[119], in, west, M6, 0.1500, 22.8640, 945
   rx3_flit[118], in, west, M4, 0.1500, 22.6680, 946
   rx3_flit[117], in, west, M6, 0.1500, 22.4800, 947
   rx3_flit[116], in, west, M4, 0.1500, 22.2840, 948
   rx3_flit[115], in, west, M6, 0.1500, 22.0960, 949
   rx3_flit[114], in, west, M4, 0.1500, 21.9000, 950
   rx3_flit[113], in, west, M6, 0.1500, 21.7120, 951
   rx3_flit[112], in, west, M4, 0.1500, 21.5160, 952
   rx3_flit[111], in, west, M6, 0.1500, 21.3280, 953
   rx3_flit[110], in, west, M4, 0.1500, 21.1320, 954
   rx3_flit[109], in, west, M6, 0.1500, 20.9440, 955
   rx3_flit[108], in, west, M4, 0.1500, 20.7480, 956
   rx3_flit[107], in, west, M6, 0.1500, 20.5600, 957
   rx3_flit[106], in, west, M4, 0.1500, 20.3640, 958
   rx3_flit[105], in, west, M6, 0.1500, 20.1760, 959
   rx3_flit[104], in, west, M4, 0.1500, 19.9800, 960
   rx3_flit[103], in, west, M6, 0.1500, 19.7920, 961
   rx3_flit[102], in, west, M4, 0.1500, 19.5960, 962
   rx3_flit[101], in, west, M6, 0.1500, 19.4080, 963
   rx3_flit[100], in, west, M4, 0.1500, 19.2120, 964
   rx3_flit[99], in, west, M6, 0.1500, 19.0240, 965
   rx3_flit[98], in, west, M4, 0.1500, 18.8280, 966
   rx3_flit[97], in, west, M6, 0.1500, 18.6400, 967
   rx3_flit[96], in, west, M4, 0.1500, 18.4440, 968
   rx3_flit[95], in, west, M6, 0.1500, 18.2560, 969
   rx3_flit[94], in, west, M4, 0.1500, 18.0600, 970
   rx3_flit[93], in, west, M6, 0.1500, 17.8720, 971
   rx3_flit[92], in, west, M4, 0.1500, 17.6760, 972
   rx3_flit[91], in, west, M6, 0.1500, 17.4880, 973
   rx3_flit[90], in, west, M4, 0.1500, 17.2920, 974
   rx3_flit[89], in, west, M6, 0.1500, 17.1040, 975
   rx3_flit[88], in, west, M4, 0.1500, 16.9560, 976
   rx3_flit[87], in, west, M6, 0.1500, 16.7200, 977
   rx3_flit[86], in, west, M4, 0.1500, 16.5720, 978
   rx3_flit[85], in, west, M6, 0.1500, 16.3360, 979
   rx3_flit[84], in, west, M4, 0.1500, 16.1880, 980
   rx3_flit[83], in, west, M6, 0.1500, 15.9520, 981
   rx3_flit[82], in, west, M4, 0.1500, 15.8040, 982
   rx3_flit[81], in, west, M6, 0.1500, 15.5680, 983
   rx3_flit[80], in, west, M4, 0.1500, 15.4200, 984
   rx3_flit[79], in, west, M6, 0.1500, 15.1840, 985
   rx3_flit[78], in, west, M4, 0.1500, 15.0360, 986
   rx3_flit[77], in, west, M6, 0.1500, 14.8000, 987
   rx3_flit[76], in, west, M4, 0.1500, 14.6520, 988
   rx3_flit[75], in, west, M6, 0.1500, 14.4160, 989
   rx3_flit[74], in, west, M4, 0.1500, 14.2680, 990
   rx3_flit[73], in, west, M6, 0.1500, 14.0320, 991
   rx3_flit[72], in, west, M4, 0.1500, 13.8840, 992
   rx3_flit[71], in, west, M6, 0.1500, 13.7120, 993
   rx3_flit[70], in, west, M4, 0.1500, 13.5000, 994
   rx3_flit[69], in, west, M6, 0.1500, 13.3280, 995
   rx3_flit[68], in, west, M4, 0.1500, 13.1160, 996
   rx3_flit[67], in, west, M6, 0.1500, 12.9440, 997
   rx3_flit[66], in, west, M4, 0.1500, 12.7320, 998
   rx3_flit[65], in, west, M6, 0.1500, 12.5600, 999
   rx3_flit[64], in, west, M4, 0.1500, 12.3480, 1000
   rx3_flit[63], in, west, M6, 0.1500, 12.1760, 1001
   rx3_flit[62], in, west, M4, 0.1500, 11.9640, 1002
   rx3_flit[61], in, west, M6, 0.1500, 11.7920, 1003
   rx3_flit[60], in, west, M4, 0.1500, 11.5800, 1004
   rx3_flit[59], in, west, M6, 0.1500, 11.4080, 1005
   rx3_flit[58], in, west, M4, 0.1500, 11.1960, 1006
   rx3_flit[57], in, west, M6, 0.1500, 11.0240, 1007
   rx3_flit[56], in, west, M4, 0.1500, 10.8120, 1008
   rx3_flit[55], in, west, M6, 0.1500, 10.6400, 1009
   rx3_flit[54], in, west, M4, 0.1500, 10.4280, 1010
   rx3_flit[53], in, west, M6, 0.1500, 10.2560, 1011
   rx3_flit[52], in, west, M4, 0.1500, 10.0440, 1012
   rx3_flit[51], in, west, M6, 0.1500, 9.8720, 1013
   rx3_flit[50], in, west, M4, 0.1500, 9.6600, 1014
   rx3_flit[49], in, west, M6, 0.1500, 9.4880, 1015
   rx3_flit[48], in, west, M4, 0.1500, 9.2760, 1016
   rx3_flit[47], in, west, M6, 0.1500, 9.1040, 1017
   rx3_flit[46], in, west, M4, 0.1500, 8.8920, 1018
   rx3_flit[45], in, west, M6, 0.1500, 8.7200, 1019
   rx3_flit[44], in, west, M4, 0.1500, 8.5080, 1020
   rx3_flit[43], in, west, M6, 0.1500, 8.3360, 1021
   rx3_flit[42], in, west, M4, 0.1500, 8.1240, 1022
   rx3_flit[41], in, west, M6, 0.1500, 7.9520, 1023
   rx3_flit[40], in, west, M4, 0.1500, 7.7400, 1024
   rx3_flit[39], in, west, M6, 0.1500, 7.5680, 1025
   rx3_flit[38], in, west, M4, 0.1500, 7.3560, 1026
   rx3_flit[37], in, west, M6, 0.1500, 7.1840, 1027
   rx3_flit[36], in, west, M4, 0.1500, 6.9720, 1028
   rx3_flit[35], in, west, M6, 0.1500, 6.8000, 1029
   rx3_flit[34], in, west, M4, 0.1500, 6.5880, 1030
   rx3_flit[33], in, west, M6, 0.1500, 6.4160, 1031
   rx3_flit[32], in, west, M4, 0.1500, 6.2040, 1032
   rx3_flit[31], in, west, M6, 0.1500, 6.0320, 1033
   rx3_flit[30], in, west, M4, 0.1500, 5.8200, 1034
   rx3_flit[29], in, west, M6, 0.1500, 5.6480, 1035
   rx3_flit[28], in, west, M4, 0.1500, 5.4360, 1036
   rx3_flit[27], in, west, M6, 0.1500, 5.2640, 1037
   rx3_flit[26], in, west, M4, 0.1500, 5.0520, 1038
   rx3_flit[25], in, west, M6, 0.1500, 4.8800, 1039
   rx3_flit[24], in, west, M4, 0.1500, 4.6680, 1040
   rx3_flit[23], in, west, M6, 0.1500, 4.4960, 1041
   rx3_flit[22], in, west, M4, 0.1500, 4.2840, 1042
   rx3_flit[21], in, west, M6, 0.1500, 4.1120, 1043
   rx3_flit[20], in, west, M4, 0.1500, 3.9000, 1044
   rx3_flit[19], in, west, M6, 0.1500, 3.7280, 1045
   rx3_flit[18], in, west, M4, 0.1500, 3.5160, 1046
   rx3_flit[17], in, west, M6, 0.1500, 3.3440, 1047
   rx3_flit[16], in, west, M4, 0.1500, 3.1800, 1048
   rx3_flit[15], in, west, M6, 0.1500, 2.9600, 1049
   rx3_flit[14], in, west, M4, 0.1500, 2.7960, 1050
   rx3_flit[13], in, west, M6, 0.1500, 2.5760, 1051
   rx3_flit[12], in, west, M4, 0.1500, 2.4120, 1052
   rx3_flit[11], in, west, M6, 0.1500, 2.1920, 1053
   rx3_flit[10], in, west, M4, 0.1500, 2.0280, 1054
   rx3_flit[9], in, west, M6, 0.1500, 1.8080, 1055
   rx3_flit[8], in, west, M4, 0.1500, 1.6440, 1056
   rx3_flit[7], in, west, M6, 0.1500, 1.4240, 1057
   rx3_flit[6], in, west, M4, 0.1500, 1.2600, 1058
   rx3_flit[5], in, west, M6, 0.1500, 1.0400, 1059
   rx3_flit[4], in, west, M4, 0.1500, 0.8760, 1060
   rx3_flit[3], in, west, M6, 0.1500, 0.6560, 1061
   rx3_flit[2], in, west, M4, 0.1500, 0.4920, 1062
   rx3_flit[1], in, west, M6, 0.1500, 0.3360, 1063
   rx3_flit[0], in, west, M4, 0.1500, 0.2040, 1064
   vault_in_ready[1], out, north, M5, 128.4120, 203.4300, 1
   vault_in_ready[0], out, north, M7, 128.7200, 203.4300, 2
   vault_in_valid, in, north, M5, 128.9880, 203.4300, 3
   vault_in_class, in, north, M7, 129.2960, 203.4300, 4
   vault_in_head, in, north, M5, 129.5640, 203.4300, 5
   vault_in_tail, in, north, M7, 129.8720, 203.4300, 6
   vault_in_flit[287], in, north, M5, 130.1400, 203.4300, 7
   vault_in_flit[286], in, north, M7, 130.4480, 203.4300, 8
   vault_in_flit[285], in, north, M5, 130.7160, 203.4300, 9
   vault_in_flit[284], in, north, M7, 131.0240, 203.4300, 10
   vault_in_flit[283], in, north, M5, 131.2920, 203.4300, 11
   vault_in_flit[282], in, north, M7, 131.6000, 203.4300, 12
   vault_in_flit[281], in, north, M5, 131.9160, 203.4300, 13
   vault_in_flit[280], in, north, M7, 132.1760, 203.4300, 14
   vault_in_flit[279], in, north, M5, 132.4920, 203.4300, 15
   vault_in_flit[278], in, north, M7, 132.7520, 203.4300, 16
   vault_in_flit[277], in, north, M5, 133.0680, 203.4300, 17
   vault_in_flit[276], in, north, M7, 133.3280, 203.4300, 18
   vault_in_flit[275], in, north, M5, 133.6440, 203.4300, 19
   vault_in_flit[274], in, north, M7, 133.9680, 203.4300, 20
   vault_in_flit[273], in, north, M5, 134.2200, 203.4300, 21
   vault_in_flit[272], in, north, M7, 134.5440, 203.4300, 22
   vault_in_flit[271], in, north, M5, 134.7960, 203.4300, 23
   vault_in_flit[270], in, north, M7, 135.1200, 203.4300, 24
   vault_in_flit[269], in, north, M5, 135.3720, 203.4300, 25
   vault_in_flit[268], in, north, M7, 135.6960, 203.4300, 26
   vault_in_flit[267], in, north, M5, 135.9960, 203.4300, 27
   vault_in_flit[266], in, north, M7, 136.2720, 203.4300, 28
   vault_in_flit[265], in, north, M5, 136.5720, 203.4300, 29
   vault_in_flit[264], in, north, M7, 136.8480, 203.4300, 30
   vault_in_flit[263], in, north, M5, 137.1480, 203.4300, 31
   vault_in_flit[262], in, north, M7, 137.4240, 203.4300, 32
   vault_in_flit[261], in, north, M5, 137.7240, 203.4300, 33
   vault_in_flit[260], in, north, M7, 138.0000, 203.4300, 34
   vault_in_flit[259], in, north, M5, 138.3000, 203.4300, 35
   vault_in_flit[258], in, north, M7, 138.5760, 203.4300, 36
   vault_in_flit[257], in, north, M5, 138.8760, 203.4300, 37
   vault_in_flit[256], in, north, M7, 139.1520, 203.4300, 38
   vault_in_flit[255], in, north, M5, 139.4520, 203.4300, 39
   vault_in_flit[254], in, north, M7, 139.7920, 203.4300, 40
   vault_in_flit[253], in, north, M5, 140.0760, 203.4300, 41
   vault_in_flit[252], in, north, M7, 140.3680, 203.4300, 42
   vault_in_flit[251], in, north, M5, 140.6520, 203.4300, 43
   vault_in_flit[250], in, north, M7, 140.9440, 203.4300, 44
   vault_in_flit[249], in, north, M5, 141.2280, 203.4300, 45
   vault_in_flit[248], in, north, M7, 141.5200, 203.4300, 46
   vault_in_flit[247], in, north, M5, 141.8040, 203.4300, 47
   vault_in_flit[246], in, north, M7, 142.0960, 203.4300, 48
   vault_in_flit[245], in, north, M5, 142.3800, 203.4300, 49
   vault_in_flit[244], in, north, M7, 142.6720, 203.4300, 50
   vault_in_flit[243], in, north, M5, 142.9560, 203.4300, 51
   vault_in_flit[242], in, north, M7, 143.2480, 203.4300, 52
   vault_in_flit[241], in, north, M5, 143.5320, 203.4300, 53
   vault_in_flit[240], in, north, M7, 143.8240, 203.4300, 54
   vault_in_flit[239], in, north, M5, 144.1560, 203.4300, 55
   vault_in_flit[238], in, north, M7, 144.4000, 203.4300, 56
   vault_in_flit[237], in, north, M5, 144.7320, 203.4300, 57
   vault_in_flit[236], in, north, M7, 144.9760, 203.4300, 58
   vault_in_flit[235], in, north, M5, 145.3080, 203.4300, 59
   vault_in_flit[234], in, north, M7, 145.6160, 203.4300, 60
   vault_in_flit[233], in, north, M5, 145.8840, 203.4300, 61
   vault_in_flit[232], in, north, M7, 146.1920, 203.4300, 62
   vault_in_flit[231], in, north, M5, 146.4600, 203.4300, 63
   vault_in_flit[230], in, north, M7, 146.7680, 203.4300, 64
   vault_in_flit[229], in, north, M5, 147.0360, 203.4300, 65
   vault_in_flit[228], in, north, M7, 147.3440, 203.4300, 66
   vault_in_flit[227], in, north, M5, 147.6120, 203.4300, 67
   vault_in_flit[226], in, north, M7, 147.9200, 203.4300, 68
   vault_in_flit[225], in, north, M5, 148.1880, 203.4300, 69
   vault_in_flit[224], in, north, M7, 148.4960, 203.4300, 70
   vault_in_flit[223], in, north, M5, 148.8120, 203.4300, 71
   vault_in_flit[222], in, north, M7, 149.0720, 203.4300, 72
   vault_in_flit[221], in, north, M5, 149.3880, 203.4300, 73
   vault_in_flit[220], in, north, M7, 149.6480, 203.4300, 74
   vault_in_flit[219], in, north, M5, 149.9640, 203.4300, 75
   vault_in_flit[218], in, north, M7, 150.2240, 203.4300, 76
   vault_in_flit[217], in, north, M5, 150.5400, 203.4300, 77
   vault_in_flit[216], in, north, M7, 150.8640, 203.4300, 78
   vault_in_flit[215], in, north, M5, 151.1160, 203.4300, 79
   vault_in_flit[214], in, north, M7, 151.4400, 203.4300, 80
   vault_in_flit[213], in, north, M5, 151.6920, 203.4300, 81
   vault_in_flit[212], in, north, M7, 152.0160, 203.4300, 82
   vault_in_flit[211], in, north, M5, 152.2680, 203.4300, 83
   vault_in_flit[210], in, north, M7, 152.5920, 203.4300, 84
   vault_in_flit[209], in, north, M5, 152.8920, 203.4300, 85
   vault_in_flit[208], in, north, M7, 153.1680, 203.4300, 86
   vault_in_flit[207], in, north, M5, 153.4680, 203.4300, 87
   vault_in_flit[206], in, north, M7, 153.7440, 203.4300, 88
   vault_in_flit[205], in, north, M5, 154.0440, 203.4300, 89
   vault_in_flit[204], in, north, M7, 154.3200, 203.4300, 90
   vault_in_flit[203], in, north, M5, 154.6200, 203.4300, 91
   vault_in_flit[202], in, north, M7, 154.8960, 203.4300, 92
   vault_in_flit[201], in, north, M5, 155.1960, 203.4300, 93
   vault_in_flit[200], in, north, M7, 155.4720, 203.4300, 94
   vault_in_flit[199], in, north, M5, 155.7720, 203.4300, 95
   vault_in_flit[198], in, north, M7, 156.0480, 203.4300, 96
   vault_in_flit[197], in, north, M5, 156.3480, 203.4300, 97
   vault_in_flit[196], in, north, M7, 156.6880, 203.4300, 98
   vault_in_flit[195], in, north, M5, 156.9720, 203.4300, 99
   vault_in_flit[194], in, north, M7, 157.2640, 203.4300, 100
   vault_in_flit[193], in, north, M5, 157.5480, 203.4300, 101
   vault_in_flit[192], in, north, M7, 157.8400, 203.4300, 102
   vault_in_flit[191], in, north, M5, 158.1240, 203.4300, 103
   vault_in_flit[190], in, north, M7, 158.4160, 203.4300, 104
   vault_in_flit[189], in, north, M5, 158.7000, 203.4300, 105
   vault_in_flit[188], in, north, M7, 158.9920, 203.4300, 106
   vault_in_flit[187], in, north, M5, 159.2760, 203.4300, 107
   vault_in_flit[186], in, north, M7, 159.5680, 203.4300, 108
   vault_in_flit[185], in, north, M5, 159.8520, 203.4300, 109
   vault_in_flit[184], in, north, M7, 160.1440, 203.4300, 110
   vault_in_flit[183], in, north, M5, 160.4280, 203.4300, 111
   vault_in_flit[182], in, north, M7, 160.7200, 203.4300, 112
   vault_in_flit[181], in, north, M5, 161.0520, 203.4300, 113
   vault_in_flit[180], in, north, M7, 161.2960, 203.4300, 114
   vault_in_flit[179], in, north, M5, 161.6280, 203.4300, 115
   vault_in_flit[178], in, north, M7, 161.8720, 203.4300, 116
   vault_in_flit[177], in, north, M5, 162.2040, 203.4300, 117
   vault_in_flit[176], in, north, M7, 162.5120, 203.4300, 118
   vault_in_flit[175], in, north, M5, 162.7800, 203.4300, 119
   vault_in_flit[174], in, north, M7, 163.0880, 203.4300, 120
   vault_in_flit[173], in, north, M5, 163.3560, 203.4300, 121
   vault_in_flit[172], in, north, M7, 163.6640, 203.4300, 122
   vault_in_flit[171], in, north, M5, 163.9320, 203.4300, 123
   vault_in_flit[170], in, north, M7, 164.2400, 203.4300, 124
   vault_in_flit[169], in, north, M5, 164.5080, 203.4300, 125
   vault_in_flit[168], in, north, M7, 164.8160, 203.4300, 126
   vault_in_flit[167], in, north, M5, 165.0840, 203.4300, 127
   vault_in_flit[166], in, north, M7, 165.3920, 203.4300, 128
   vault_in_flit[165], in, north, M5, 165.7080, 203.4300, 129
   vault_in_flit[164], in, north, M7, 165.9680, 203.4300, 130
   vault_in_flit[163], in, north, M5, 166.2840, 203.4300, 131
   vault_in_flit[162], in, north, M7, 166.5440, 203.4300, 132
   vault_in_flit[161], in, north, M5, 166.8600, 203.4300, 133
   vault_in_flit[160], in, north, M7, 167.1200, 203.4300, 134
   vault_in_flit[159], in, north, M5, 167.4360, 203.4300, 135
   vault_in_flit[158], in, north, M7, 167.7600, 203.4300, 136
   vault_in_flit[157], in, north, M5, 168.0120, 203.4300, 137
   vault_in_flit[156], in, north, M7, 168.3360, 203.4300, 138
   vault_in_flit[155], in, north, M5, 168.5880, 203.4300, 139
   vault_in_flit[154], in, north, M7, 168.9120, 203.4300, 140
   vault_in_flit[153], in, north, M5, 169.1640, 203.4300, 141
   vault_in_flit[152], in, north, M7, 169.4880, 203.4300, 142
   vault_in_flit[151], in, north, M5, 169.7880, 203.4300, 143
   vault_in_flit[150], in, north, M7, 170.0640, 203.4300, 144
   vault_in_flit[149], in, north, M5, 170.3640, 203.4300, 145
   vault_in_flit[148], in, north, M7, 170.6400, 203.4300, 146
   vault_in_flit[147], in, north, M5, 170.9400, 203.4300, 147
   vault_in_flit[146], in, north, M7, 171.2160, 203.4300, 148
   vault_in_flit[145], in, north, M5, 171.5160, 203.4300, 149
   vault_in_flit[144], in, north, M7, 171.7920, 203.4300, 150
   vault_in_flit[143], in, north, M5, 172.0920, 203.4300, 151
   vault_in_flit[142], in, north, M7, 172.3680, 203.4300, 152
   vault_in_flit[141], in, north, M5, 172.6680, 203.4300, 153
   vault_in_flit[140], in, north, M7, 172.9440, 203.4300, 154
   vault_in_flit[139], in, north, M5, 173.2440, 203.4300, 155
   vault_in_flit[138], in, north, M7, 173.5840, 203.4300, 156
   vault_in_flit[137], in, north, M5, 173.8680, 203.4300, 157
   vault_in_flit[136], in, north, M7, 174.1600, 203.4300, 158
   vault_in_flit[135], in, north, M5, 174.4440, 203.4300, 159
   vault_in_flit[134], in, north, M7, 174.7360, 203.4300, 160
   vault_in_flit[133], in, north, M5, 175.0200, 203.4300, 161
   vault_in_flit[132], in, north, M7, 175.3120, 203.4300, 162
   vault_in_flit[131], in, north, M5, 175.5960, 203.4300, 163
   vault_in_flit[130], in, north, M7, 175.8880, 203.4300, 164
   vault_in_flit[129], in, north, M5, 176.1720, 203.4300, 165
   vault_in_flit[128], in, north, M7, 176.4640, 203.4300, 166
   vault_in_flit[127], in, north, M5, 176.7480, 203.4300, 167
   vault_in_flit[126], in, north, M7, 177.0400, 203.4300, 168
   vault_in_flit[125], in, north, M5, 177.3240, 203.4300, 169
   vault_in_flit[124], in, north, M7, 177.6160, 203.4300, 170
   vault_in_flit[123], in, north, M5, 177.9480, 203.4300, 171
   vault_in_flit[122], in, north, M7, 178.1920, 203.4300, 172
   vault_in_flit[121], in, north, M5, 178.5240, 203.4300, 173
   vault_in_flit[120], in, north, M7, 178.8320, 203.4300, 174
   vault_in_flit[119], in, north, M5, 179.1000, 203.4300, 175
   vault_in_flit[118], in, north, M7, 179.4080, 203.4300, 176
   vault_in_flit[117], in, north, M5, 179.6760, 203.4300, 177
   vault_in_flit[116], in, north, M7, 179.9840, 203.4300, 178
   vault_in_flit[115], in, north, M5, 180.2520, 203.4300, 179
   vault_in_flit[114], in, north, M7, 180.5600, 203.4300, 180
   vault_in_flit[113], in, north, M5, 180.8280, 203.4300, 181
   vault_in_flit[112], in, north, M7, 181.1360, 203.4300, 182
   vault_in_flit[111], in, north, M5, 181.4040, 203.4300, 183
   vault_in_flit[110], in, north, M7, 181.7120, 203.4300, 184
   vault_in_flit[109], in, north, M5, 182.0280, 203.4300, 185
   vault_in_flit[108], in, north, M7, 182.2880, 203.4300, 186
   vault_in_flit[107], in, north, M5, 182.6040, 203.4300, 187
   vault_in_flit[106], in, north, M7, 182.8640, 203.4300, 188
   vault_in_flit[105], in, north, M5, 183.1800, 203.4300, 189
   vault_in_flit[104], in, north, M7, 183.4400, 203.4300, 190
   vault_in_flit[103], in, north, M5, 183.7560, 203.4300, 191
   vault_in_flit[102], in, north, M7, 184.0160, 203.4300, 192
   vault_in_flit[101], in, north, M5, 184.3320, 203.4300, 193
   vault_in_flit[100], in, north, M7, 184.6560, 203.4300, 194
   vault_in_flit[99], in, north, M5, 184.9080, 203.4300, 195
   vault_in_flit[98], in, north, M7, 185.2320, 203.4300, 196
   vault_in_flit[97], in, north, M5, 185.4840, 203.4300, 197
   vault_in_flit[96], in, north, M7, 185.8080, 203.4300, 198
   vault_in_flit[95], in, north, M5, 186.0600, 203.4300, 199
   vault_in_flit[94], in, north, M7, 186.3840, 203.4300, 200
   vault_in_flit[93], in, north, M5, 186.6840, 203.4300, 201
   vault_in_flit[92], in, north, M7, 186.9600, 203.4300, 202
   vault_in_flit[91], in, north, M5, 187.2600, 203.4300, 203
   vault_in_flit[90], in, north, M7, 187.5360, 203.4300, 204
   vault_in_flit[89], in, north, M5, 187.8360, 203.4300, 205
   vault_in_flit[88], in, north, M7, 188.1120, 203.4300, 206
   vault_in_flit[87], in, north, M5, 188.4120, 203.4300, 207
   vault_in_flit[86], in, north, M7, 188.6880, 203.4300, 208
   vault_in_flit[85], in, north, M5, 188.9880, 203.4300, 209
   vault_in_flit[84], in, north, M7, 189.2640, 203.4300, 210
   vault_in_flit[83], in, north, M5, 189.5640, 203.4300, 211
   vault_in_flit[82], in, north, M7, 189.8400, 203.4300, 212
   vault_in_flit[81], in, north, M5, 190.1400, 203.4300, 213
   vault_in_flit[80], in, north, M7, 190.4800, 203.4300, 214
   vault_in_flit[79], in, north, M5, 190.7640, 203.4300, 215
   vault_in_flit[78], in, north, M7, 191.0560, 203.4300, 216
   vault_in_flit[77], in, north, M5, 191.3400, 203.4300, 217
   vault_in_flit[76], in, north, M7, 191.6320, 203.4300, 218
   vault_in_flit[75], in, north, M5, 191.9160, 203.4300, 219
   vault_in_flit[74], in, north, M7, 192.2080, 203.4300, 220
   vault_in_flit[73], in, north, M5, 192.4920, 203.4300, 221
   vault_in_flit[72], in, north, M7, 192.7840, 203.4300, 222
   vault_in_flit[71], in, north, M5, 193.0680, 203.4300, 223
   vault_in_flit[70], in, north, M7, 193.3600, 203.4300, 224
   vault_in_flit[69], in, north, M5, 193.6440, 203.4300, 225
   vault_in_flit[68], in, north, M7, 193.9360, 203.4300, 226
   vault_in_flit[67], in, north, M5, 194.2200, 203.4300, 227
   vault_in_flit[66], in, north, M7, 194.5120, 203.4300, 228
   vault_in_flit[65], in, north, M5, 194.8440, 203.4300, 229
   vault_in_flit[64], in, north, M7, 195.0880, 203.4300, 230
   vault_in_flit[63], in, north, M5, 195.4200, 203.4300, 231
   vault_in_flit[62], in, north, M7, 195.7280, 203.4300, 232
   vault_in_flit[61], in, north, M5, 195.9960, 203.4300, 233
   vault_in_flit[60], in, north, M7, 196.3040, 203.4300, 234
   vault_in_flit[59], in, north, M5, 196.5720, 203.4300, 235
   vault_in_flit[58], in, north, M7, 196.8800, 203.4300, 236
   vault_in_flit[57], in, north, M5, 197.1480, 203.4300, 237
   vault_in_flit[56], in, north, M7, 197.4560, 203.4300, 238
   vault_in_flit[55], in, north, M5, 197.7240, 203.4300, 239
   vault_in_flit[54], in, north, M7, 198.0320, 203.4300, 240
   vault_in_flit[53], in, north, M5, 198.3000, 203.4300, 241
   vault_in_flit[52], in, north, M7, 198.6080, 203.4300, 242
   vault_in_flit[51], in, north, M5, 198.9240, 203.4300, 243
   vault_in_flit[50], in, north, M7, 199.1840, 203.4300, 244
   vault_in_flit[49], in, north, M5, 199.5000, 203.4300, 245
   vault_in_flit[48], in, north, M7, 199.7600, 203.4300, 246
   vault_in_flit[47], in, north, M5, 200.0760, 203.4300, 247
   vault_in_flit[46], in, north, M7, 200.3360, 203.4300, 248
   vault_in_flit[45], in, north, M5, 200.6520, 203.4300, 249
   vault_in_flit[44], in, north, M7, 200.9120, 203.4300, 250
   vault_in_flit[43], in, north, M5, 201.2280, 203.4300, 251
   vault_in_flit[42], in, north, M7, 201.5520, 203.4300, 252
   vault_in_flit[41], in, north, M5, 201.8040, 203.4300, 253
   vault_in_flit[40], in, north, M7, 202.1280, 203.4300, 254
   vault_in_flit[39], in, north, M5, 202.3800, 203.4300, 255
   vault_in_flit[38], in, north, M7, 202.7040, 203.4300, 256
   vault_in_flit[37], in, north, M5, 203.0040, 203.4300, 257
   vault_in_flit[36], in, north, M7, 203.2800, 203.4300, 258
   vault_in_flit[35], in, north, M5, 203.5800, 203.4300, 259
   vault_in_flit[34], in, north, M7, 203.8560, 203.4300, 260
   vault_in_flit[33], in, north, M5, 204.1560, 203.4300, 261
   vault_in_flit[32], in, north, M7, 204.4320, 203.4300, 262
   vault_in_flit[31], in, north, M5, 204.7320, 203.4300, 263
   vault_in_flit[30], in, north, M7, 205.0080, 203.4300, 264
   vault_in_flit[29], in, north, M5, 205.3080, 203.4300, 265
   vault_in_flit[28], in, north, M7, 205.5840, 203.4300, 266
   vault_in_flit[27], in, north, M5, 205.8840, 203.4300, 267
   vault_in_flit[26], in, north, M7, 206.1600, 203.4300, 268
   vault_in_flit[25], in, north, M5, 206.4600, 203.4300, 269
   vault_in_flit[24], in, north, M7, 206.7360, 203.4300, 270
   vault_in_flit[23], in, north, M5, 207.0360, 203.4300, 271
   vault_in_flit[22], in, north, M7, 207.3760, 203.4300, 272
   vault_in_flit[21], in, north, M5, 207.6600, 203.4300, 273
   vault_in_flit[20], in, north, M7, 207.9520, 203.4300, 274
   vault_in_flit[19], in, north, M5, 208.2360, 203.4300, 275
   vault_in_flit[18], in, north, M7, 208.5280, 203.4300, 276
   vault_in_flit[17], in, north, M5, 208.8120, 203.4300, 277
   vault_in_flit[16], in, north, M7, 209.1040, 203.4300, 278
   vault_in_flit[15], in, north, M5, 209.3880, 203.4300, 279
   vault_in_flit[14], in, north, M7, 209.6800, 203.4300, 280
   vault_in_flit[13], in, north, M5, 209.9640, 203.4300, 281
   vault_in_flit[12], in, north, M7, 210.2560, 203.4300, 282
   vault_in_flit[11], in, north, M5, 210.5400, 203.4300, 283
   vault_in_flit[10], in, north, M7, 210.8320, 203.4300, 284
   vault_in_flit[9], in, north, M5, 211.1160, 203.4300, 285
   vault_in_flit[8], in, north, M7, 211.4080, 203.4300, 286
   vault_in_flit[7], in, north, M5, 211.7400, 203.4300, 287
   vault_in_flit[6], in, north, M7, 211.9840, 203.4300, 288
   vault_in_flit[5], in, north, M5, 212.3160, 203.4300, 289
   vault_in_flit[4], in, north, M7, 212.6240, 203.4300, 290
   vault_in_flit[3], in, north, M5, 212.8920, 203.4300, 291
   vault_in_flit[2], in, north, M7, 213.2000, 203.4300, 292
   vault_in_flit[1], in, north, M5, 213.4680, 203.4300, 293
   vault_in_flit[0], in, north, M7, 213.7760, 203.4300, 294
   vault_out_flit[287], out, north, M5, 214.0440, 203.4300, 295
   vault_out_flit[286], out, north, M7, 214.3520, 203.4300, 296
   vault_out_flit[285], out, north, M5, 214.6200, 203.4300, 297
   vault_out_flit[284], out, north, M7, 214.9280, 203.4300, 298
   vault_out_flit[283], out, north, M5, 215.1960, 203.4300, 299
   vault_out_flit[282], out, north, M7, 215.5040, 203.4300, 300
   vault_out_flit[281], out, north, M5, 215.8200, 203.4300, 301
   vault_out_flit[280], out, north, M7, 216.0800, 203.4300, 302
   vault_out_flit[279], out, north, M5, 216.3960, 203.4300, 303
   vault_out_flit[278], out, north, M7, 216.6560, 203.4300, 304
   vault_out_flit[277], out, north, M5, 216.9720, 203.4300, 305
   vault_out_flit[276], out, north, M7, 217.2320, 203.4300, 306
   vault_out_flit[275], out, north, M5, 217.5480, 203.4300, 307
   vault_out_flit[274], out, north, M7, 217.8080, 203.4300, 308
   vault_out_flit[273], out, north, M5, 218.1240, 203.4300, 309
   vault_out_flit[272], out, north, M7, 218.4480, 203.4300, 310
   vault_out_flit[271], out, north, M5, 218.7000, 203.4300, 311
   vault_out_flit[270], out, north, M7, 219.0240, 203.4300, 312
   vault_out_flit[269], out, north, M5, 219.2760, 203.4300, 313
   vault_out_flit[268], out, north, M7, 219.6000, 203.4300, 314
   vault_out_flit[267], out, north, M5, 219.9000, 203.4300, 315
   vault_out_flit[266], out, north, M7, 220.1760, 203.4300, 316
   vault_out_flit[265], out, north, M5, 220.4760, 203.4300, 317
   vault_out_flit[264], out, north, M7, 220.7520, 203.4300, 318
   vault_out_flit[263], out, north, M5, 221.0520, 203.4300, 319
   vault_out_flit[262], out, north, M7, 221.3280, 203.4300, 320
   vault_out_flit[261], out, north, M5, 221.6280, 203.4300, 321
   vault_out_flit[260], out, north, M7, 221.9040, 203.4300, 322
   vault_out_flit[259], out, north, M5, 222.2040, 203.4300, 323
   vault_out_flit[258], out, north, M7, 222.4800, 203.4300, 324
   vault_out_flit[257], out, north, M5, 222.7800, 203.4300, 325
   vault_out_flit[256], out, north, M7, 223.0560, 203.4300, 326
   vault_out_flit[255], out, north, M5, 223.3560, 203.4300, 327
   vault_out_flit[254], out, north, M7, 223.6960, 203.4300, 328
   vault_out_flit[253], out, north, M5, 223.9320, 203.4300, 329
   vault_out_flit[252], out, north, M7, 224.2720, 203.4300, 330
   vault_out_flit[251], out, north, M5, 224.5560, 203.4300, 331
   vault_out_flit[250], out, north, M7, 224.8480, 203.4300, 332
   vault_out_flit[249], out, north, M5, 225.1320, 203.4300, 333
   vault_out_flit[248], out, north, M7, 225.4240, 203.4300, 334
   vault_out_flit[247], out, north, M5, 225.7080, 203.4300, 335
   vault_out_flit[246], out, north, M7, 226.0000, 203.4300, 336
   vault_out_flit[245], out, north, M5, 226.2840, 203.4300, 337
   vault_out_flit[244], out, north, M7, 226.5760, 203.4300, 338
   vault_out_flit[243], out, north, M5, 226.8600, 203.4300, 339
   vault_out_flit[242], out, north, M7, 227.1520, 203.4300, 340
   vault_out_flit[241], out, north, M5, 227.4360, 203.4300, 341
   vault_out_flit[240], out, north, M7, 227.7280, 203.4300, 342
   vault_out_flit[239], out, north, M5, 228.0120, 203.4300, 343
   vault_out_flit[238], out, north, M7, 228.3040, 203.4300, 344
   vault_out_flit[237], out, north, M5, 228.6360, 203.4300, 345
   vault_out_flit[236], out, north, M7, 228.8800, 203.4300, 346
   vault_out_flit[235], out, north, M5, 229.2120, 203.4300, 347
   vault_out_flit[234], out, north, M7, 229.5200, 203.4300, 348
   vault_out_flit[233], out, north, M5, 229.7880, 203.4300, 349
   vault_out_flit[232], out, north, M7, 230.0960, 203.4300, 350
   vault_out_flit[231], out, north, M5, 230.3640, 203.4300, 351
   vault_out_flit[230], out, north, M7, 230.6720, 203.4300, 352
   vault_out_flit[229], out, north, M5, 230.9400, 203.4300, 353
   vault_out_flit[228], out, north, M7, 231.2480, 203.4300, 354
   vault_out_flit[227], out, north, M5, 231.5160, 203.4300, 355
   vault_out_flit[226], out, north, M7, 231.8240, 203.4300, 356
   vault_out_flit[225], out, north, M5, 232.0920, 203.4300, 357
   vault_out_flit[224], out, north, M7, 232.4000, 203.4300, 358
   vault_out_flit[223], out, north, M5, 232.7160, 203.4300, 359
   vault_out_flit[222], out, north, M7, 232.9760, 203.4300, 360
   vault_out_flit[221], out, north, M5, 233.2920, 203.4300, 361
   vault_out_flit[220], out, north, M7, 233.5520, 203.4300, 362
   vault_out_flit[219], out, north, M5, 233.8680, 203.4300, 363
   vault_out_flit[218], out, north, M7, 234.1280, 203.4300, 364
   vault_out_flit[217], out, north, M5, 234.4440, 203.4300, 365
   vault_out_flit[216], out, north, M7, 234.7040, 203.4300, 366
   vault_out_flit[215], out, north, M5, 235.0200, 203.4300, 367
   vault_out_flit[214], out, north, M7, 235.3440, 203.4300, 368
   vault_out_flit[213], out, north, M5, 235.5960, 203.4300, 369
   vault_out_flit[212], out, north, M7, 235.9200, 203.4300, 370
   vault_out_flit[211], out, north, M5, 236.1720, 203.4300, 371
   vault_out_flit[210], out, north, M7, 236.4960, 203.4300, 372
   vault_out_flit[209], out, north, M5, 236.7960, 203.4300, 373
   vault_out_flit[208], out, north, M7, 237.0720, 203.4300, 374
   vault_out_flit[207], out, north, M5, 237.3720, 203.4300, 375
   vault_out_flit[206], out, north, M7, 237.6480, 203.4300, 376
   vault_out_flit[205], out, north, M5, 237.9480, 203.4300, 377
   vault_out_flit[204], out, north, M7, 238.2240, 203.4300, 378
   vault_out_flit[203], out, north, M5, 238.5240, 203.4300, 379
   vault_out_flit[202], out, north, M7, 238.8000, 203.4300, 380
   vault_out_flit[201], out, north, M5, 239.1000, 203.4300, 381
   vault_out_flit[200], out, north, M7, 239.3760, 203.4300, 382
   vault_out_flit[199], out, north, M5, 239.6760, 203.4300, 383
   vault_out_flit[198], out, north, M7, 239.9520, 203.4300, 384
   vault_out_flit[197], out, north, M5, 240.2520, 203.4300, 385
   vault_out_flit[196], out, north, M7, 240.5920, 203.4300, 386
   vault_out_flit[195], out, north, M5, 240.8760, 203.4300, 387
   vault_out_flit[194], out, north, M7, 241.1680, 203.4300, 388
   vault_out_flit[193], out, north, M5, 241.4520, 203.4300, 389
   vault_out_flit[192], out, north, M7, 241.7440, 203.4300, 390
   vault_out_flit[191], out, north, M5, 242.0280, 203.4300, 391
   vault_out_flit[190], out, north, M7, 242.3200, 203.4300, 392
   vault_out_flit[189], out, north, M5, 242.6040, 203.4300, 393
   vault_out_flit[188], out, north, M7, 242.8960, 203.4300, 394
   vault_out_flit[187], out, north, M5, 243.1800, 203.4300, 395
   vault_out_flit[186], out, north, M7, 243.4720, 203.4300, 396
   vault_out_flit[185], out, north, M5, 243.7560, 203.4300, 397
   vault_out_flit[184], out, north, M7, 244.0480, 203.4300, 398
   vault_out_flit[183], out, north, M5, 244.3320, 203.4300, 399
   vault_out_flit[182], out, north, M7, 244.6240, 203.4300, 400
   vault_out_flit[181], out, north, M5, 244.9080, 203.4300, 401
   vault_out_flit[180], out, north, M7, 245.2000, 203.4300, 402
   vault_out_flit[179], out, north, M5, 245.5320, 203.4300, 403
   vault_out_flit[178], out, north, M7, 245.7760, 203.4300, 404
   vault_out_flit[177], out, north, M5, 246.1080, 203.4300, 405
   vault_out_flit[176], out, north, M7, 246.4160, 203.4300, 406
   vault_out_flit[175], out, north, M5, 246.6840, 203.4300, 407
   vault_out_flit[174], out, north, M7, 246.9920, 203.4300, 408
   vault_out_flit[173], out, north, M5, 247.2600, 203.4300, 409
   vault_out_flit[172], out, north, M7, 247.5680, 203.4300, 410
   vault_out_flit[171], out, north, M5, 247.8360, 203.4300, 411
   vault_out_flit[170], out, north, M7, 248.1440, 203.4300, 412
   vault_out_flit[169], out, north, M5, 248.4120, 203.4300, 413
   vault_out_flit[168], out, north, M7, 248.7200, 203.4300, 414
   vault_out_flit[167], out, north, M5, 248.9880, 203.4300, 415
   vault_out_flit[166], out, north, M7, 249.2960, 203.4300, 416
   vault_out_flit[165], out, north, M5, 249.6120, 203.4300, 417
   vault_out_flit[164], out, north, M7, 249.8720, 203.4300, 418
   vault_out_flit[163], out, north, M5, 250.1880, 203.4300, 419
   vault_out_flit[162], out, north, M7, 250.4480, 203.4300, 420
   vault_out_flit[161], out, north, M5, 250.7640, 203.4300, 421
   vault_out_flit[160], out, north, M7, 251.0240, 203.4300, 422
   vault_out_flit[159], out, north, M5, 251.3400, 203.4300, 423
   vault_out_flit[158], out, north, M7, 251.6000, 203.4300, 424
   vault_out_flit[157], out, north, M5, 251.9160, 203.4300, 425
   vault_out_flit[156], out, north, M7, 252.2400, 203.4300, 426
   vault_out_flit[155], out, north, M5, 252.4920, 203.4300, 427
   vault_out_flit[154], out, north, M7, 252.8160, 203.4300, 428
   vault_out_flit[153], out, north, M5, 253.0680, 203.4300, 429
   vault_out_flit[152], out, north, M7, 253.3920, 203.4300, 430
   vault_out_flit[151], out, north, M5, 253.6920, 203.4300, 431
   vault_out_flit[150], out, north, M7, 253.9680, 203.4300, 432
   vault_out_flit[149], out, north, M5, 254.2680, 203.4300, 433
   vault_out_flit[148], out, north, M7, 254.5440, 203.4300, 434
   vault_out_flit[147], out, north, M5, 254.8440, 203.4300, 435
   vault_out_flit[146], out, north, M7, 255.1200, 203.4300, 436
   vault_out_flit[145], out, north, M5, 255.4200, 203.4300, 437
   vault_out_flit[144], out, north, M7, 255.6960, 203.4300, 438
   vault_out_flit[143], out, north, M5, 255.9960, 203.4300, 439
   vault_out_flit[142], out, north, M7, 256.2720, 203.4300, 440
   vault_out_flit[141], out, north, M5, 256.5720, 203.4300, 441
   vault_out_flit[140], out, north, M7, 256.8480, 203.4300, 442
   vault_out_flit[139], out, north, M5, 257.1480, 203.4300, 443
   vault_out_flit[138], out, north, M7, 257.4880, 203.4300, 444
   vault_out_flit[137], out, north, M5, 257.7720, 203.4300, 445
   vault_out_flit[136], out, north, M7, 258.0640, 203.4300, 446
   vault_out_flit[135], out, north, M5, 258.3480, 203.4300, 447
   vault_out_flit[134], out, north, M7, 258.6400, 203.4300, 448
   vault_out_flit[133], out, north, M5, 258.9240, 203.4300, 449
   vault_out_flit[132], out, north, M7, 259.2160, 203.4300, 450
   vault_out_flit[131], out, north, M5, 259.5000, 203.4300, 451
   vault_out_flit[130], out, north, M7, 259.7920, 203.4300, 452
   vault_out_flit[129], out, north, M5, 260.0760, 203.4300, 453
   vault_out_flit[128], out, north, M7, 260.3680, 203.4300, 454
   vault_out_flit[127], out, north, M5, 260.6520, 203.4300, 455
   vault_out_flit[126], out, north, M7, 260.9440, 203.4300, 456
   vault_out_flit[125], out, north, M5, 261.2280, 203.4300, 457
   vault_out_flit[124], out, north, M7, 261.5200, 203.4300, 458
   vault_out_flit[123], out, north, M5, 261.8040, 203.4300, 459
   vault_out_flit[122], out, north, M7, 262.0960, 203.4300, 460
   vault_out_flit[121], out, north, M5, 262.4280, 203.4300, 461
   vault_out_flit[120], out, north, M7, 262.6720, 203.4300, 462
   vault_out_flit[119], out, north, M5, 263.0040, 203.4300, 463
   vault_out_flit[118], out, north, M7, 263.3120, 203.4300, 464
   vault_out_flit[117], out, north, M5, 263.5800, 203.4300, 465
   vault_out_flit[116], out, north, M7, 263.8880, 203.4300, 466
   vault_out_flit[115], out, north, M5, 264.1560, 203.4300, 467
   vault_out_flit[114], out, north, M7, 264.4640, 203.4300, 468
   vault_out_flit[113], out, north, M5, 264.7320, 203.4300, 469
   vault_out_flit[112], out, north, M7, 265.0400, 203.4300, 470
   vault_out_flit[111], out, north, M5, 265.3080, 203.4300, 471
   vault_out_flit[110], out, north, M7, 265.6160, 203.4300, 472
   vault_out_flit[109], out, north, M5, 265.8840, 203.4300, 473
   vault_out_flit[108], out, north, M7, 266.1920, 203.4300, 474
   vault_out_flit[107], out, north, M5, 266.5080, 203.4300, 475
   vault_out_flit[106], out, north, M7, 266.7680, 203.4300, 476
   vault_out_flit[105], out, north, M5, 267.0840, 203.4300, 477
   vault_out_flit[104], out, north, M7, 267.3440, 203.4300, 478
   vault_out_flit[103], out, north, M5, 267.6600, 203.4300, 479
   vault_out_flit[102], out, north, M7, 267.9200, 203.4300, 480
   vault_out_flit[101], out, north, M5, 268.2360, 203.4300, 481
   vault_out_flit[100], out, north, M7, 268.4960, 203.4300, 482
   vault_out_flit[99], out, north, M5, 268.8120, 203.4300, 483
   vault_out_flit[98], out, north, M7, 269.1360, 203.4300, 484
   vault_out_flit[97], out, north, M5, 269.3880, 203.4300, 485
   vault_out_flit[96], out, north, M7, 269.7120, 203.4300, 486
   vault_out_flit[95], out, north, M5, 269.9640, 203.4300, 487
   vault_out_flit[94], out, north, M7, 270.2880, 203.4300, 488
   vault_out_flit[93], out, north, M5, 270.5880, 203.4300, 489
   vault_out_flit[92], out, north, M7, 270.8640, 203.4300, 490
   vault_out_flit[91], out, north, M5, 271.1640, 203.4300, 491
   vault_out_flit[90], out, north, M7, 271.4400, 203.4300, 492
   vault_out_flit[89], out, north, M5, 271.7400, 203.4300, 493
   vault_out_flit[88], out, north, M7, 272.0160, 203.4300, 494
   vault_out_flit[87], out, north, M5, 272.3160, 203.4300, 495
   vault_out_flit[86], out, north, M7, 272.5920, 203.4300, 496
   vault_out_flit[85], out, north, M5, 272.8920, 203.4300, 497
   vault_out_flit[84], out, north, M7, 273.1680, 203.4300, 498
   vault_out_flit[83], out, north, M5, 273.4680, 203.4300, 499
   vault_out_flit[82], out, north, M7, 273.7440, 203.4300, 500
   vault_out_flit[81], out, north, M5, 274.0440, 203.4300, 501
   vault_out_flit[80], out, north, M7, 274.3840, 203.4300, 502
   vault_out_flit[79], out, north, M5, 274.6680, 203.4300, 503
   vault_out_flit[78], out, north, M7, 274.9600, 203.4300, 504
   vault_out_flit[77], out, north, M5, 275.2440, 203.4300, 505
   vault_out_flit[76], out, north, M7, 275.5360, 203.4300, 506
   vault_out_flit[75], out, north, M5, 275.8200, 203.4300, 507
   vault_out_flit[74], out, north, M7, 276.1120, 203.4300, 508
   vault_out_flit[73], out, north, M5, 276.3960, 203.4300, 509
   vault_out_flit[72], out, north, M7, 276.6880, 203.4300, 510
   vault_out_flit[71], out, north, M5, 276.9720, 203.4300, 511
   vault_out_flit[70], out, north, M7, 277.2640, 203.4300, 512
   vault_out_flit[69], out, north, M5, 277.5480, 203.4300, 513
   vault_out_flit[68], out, north, M7, 277.8400, 203.4300, 514
   vault_out_flit[67], out, north, M5, 278.1240, 203.4300, 515
   vault_out_flit[66], out, north, M7, 278.4160, 203.4300, 516
   vault_out_flit[65], out, north, M5, 278.7480, 203.4300, 517
   vault_out_flit[64], out, north, M7, 278.9920, 203.4300, 518
   vault_out_flit[63], out, north, M5, 279.3240, 203.4300, 519
   vault_out_flit[62], out, north, M7, 279.5680, 203.4300, 520
   vault_out_flit[61], out, north, M5, 279.9000, 203.4300, 521
   vault_out_flit[60], out, north, M7, 280.2080, 203.4300, 522
   vault_out_flit[59], out, north, M5, 280.4760, 203.4300, 523
   vault_out_flit[58], out, north, M7, 280.7840, 203.4300, 524
   vault_out_flit[57], out, north, M5, 281.0520, 203.4300, 525
   vault_out_flit[56], out, north, M7, 281.3600, 203.4300, 526
   vault_out_flit[55], out, north, M5, 281.6280, 203.4300, 527
   vault_out_flit[54], out, north, M7, 281.9360, 203.4300, 528
   vault_out_flit[53], out, north, M5, 282.2040, 203.4300, 529
   vault_out_flit[52], out, north, M7, 282.5120, 203.4300, 530
   vault_out_flit[51], out, north, M5, 282.7800, 203.4300, 531
   vault_out_flit[50], out, north, M7, 283.0880, 203.4300, 532
   vault_out_flit[49], out, north, M5, 283.4040, 203.4300, 533
   vault_out_flit[48], out, north, M7, 283.6640, 203.4300, 534
   vault_out_flit[47], out, north, M5, 283.9800, 203.4300, 535
   vault_out_flit[46], out, north, M7, 284.2400, 203.4300, 536
   vault_out_flit[45], out, north, M5, 284.5560, 203.4300, 537
   vault_out_flit[44], out, north, M7, 284.8160, 203.4300, 538
   vault_out_flit[43], out, north, M5, 285.1320, 203.4300, 539
   vault_out_flit[42], out, north, M7, 285.4560, 203.4300, 540
   vault_out_flit[41], out, north, M5, 285.7080, 203.4300, 541
   vault_out_flit[40], out, north, M7, 286.0320, 203.4300, 542
   vault_out_flit[39], out, north, M5, 286.2840, 203.4300, 543
   vault_out_flit[38], out, north, M7, 286.6080, 203.4300, 544
   vault_out_flit[37], out, north, M5, 286.8600, 203.4300, 545
   vault_out_flit[36], out, north, M7, 287.1840, 203.4300, 546
   vault_out_flit[35], out, north, M5, 287.4840, 203.4300, 547
   vault_out_flit[34], out, north, M7, 287.7600, 203.4300, 548
   vault_out_flit[33], out, north, M5, 288.0600, 203.4300, 549
   vault_out_flit[32], out, north, M7, 288.3360, 203.4300, 550
   vault_out_flit[31], out, north, M5, 288.6360, 203.4300, 551
   vault_out_flit[30], out, north, M7, 288.9120, 203.4300, 552
   vault_out_flit[29], out, north, M5, 289.2120, 203.4300, 553
   vault_out_flit[28], out, north, M7, 289.4880, 203.4300, 554
   vault_out_flit[27], out, north, M5, 289.7880, 203.4300, 555
   vault_out_flit[26], out, north, M7, 290.0640, 203.4300, 556
   vault_out_flit[25], out, north, M5, 290.3640, 203.4300, 557
   vault_out_flit[24], out, north, M7, 290.6400, 203.4300, 558
   vault_out_flit[23], out, north, M5, 290.9400, 203.4300, 559
   vault_out_flit[22], out, north, M7, 291.2800, 203.4300, 560
   vault_out_flit[21], out, north, M5, 291.5640, 203.4300, 561
   vault_out_flit[20], out, north, M7, 291.8560, 203.4300, 562
   vault_out_flit[19], out, north, M5, 292.1400, 203.4300, 563
   vault_out_flit[18], out, north, M7, 292.4320, 203.4300, 564
   vault_out_flit[17], out, north, M5, 292.7160, 203.4300, 565
   vault_out_flit[16], out, north, M7, 293.0080, 203.4300, 566
   vault_out_flit[15], out, north, M5, 293.2920, 203.4300, 567
   vault_out_flit[14], out, north, M7, 293.5840, 203.4300, 568
   vault_out_flit[13], out, north, M5, 293.8680, 203.4300, 569
   vault_out_flit[12], out, north, M7, 294.1600, 203.4300, 570
   vault_out_flit[11], out, north, M5, 294.4440, 203.4300, 571
   vault_out_flit[10], out, north, M7, 294.7360, 203.4300, 572
   vault_out_flit[9], out, north, M5, 295.0200, 203.4300, 573
   vault_out_flit[8], out, north, M7, 295.3120, 203.4300, 574
   vault_out_flit[7], out, north, M5, 295.6440, 203.4300, 575
   vault_out_flit[6], out, north, M7, 295.8880, 203.4300, 576
   vault_out_flit[5], out, north, M5, 296.2200, 203.4300, 577
   vault_out_flit[4], out, north, M7, 296.4640, 203.4300, 578
   vault_out_flit[3], out, north, M5, 296.7960, 203.4300, 579
   vault_out_flit[2], out, north, M7, 297.1040, 203.4300, 580
   vault_out_flit[1], out, north, M5, 297.3720, 203.4300, 581
   vault_out_flit[0], out, north, M7, 297.6800, 203.4300, 582
   vault_out_tail, out, north, M5, 297.9480, 203.4300, 583
   vault_out_head, out, north, M7, 298.2560, 203.4300, 584
   vault_out_class, out, north, M5, 298.5240, 203.4300, 585
   vault_out_valid, out, north, M7, 298.8320, 203.4300, 586
   vault_out_ready, in, north, M5, 299.1000, 203.4300, 587
   tx0_credit[3], in, east, M6, 305.2200, 203.4080, 1
   tx0_credit[2], in, east, M4, 305.2200, 203.2920, 2
   tx0_credit[1], in, east, M6, 305.2200, 203.0880, 3
   tx0_credit[0], in, east, M4, 305.2200, 202.9080, 4
   tx0_valid, out, east, M6, 305.2200, 202.7040, 5
   tx0_head, out, east, M4, 305.2200, 202.5240, 6
   tx0_tail, out, east, M6, 305.2200, 202.3200, 7
   tx0_vc[1], out, east, M4, 305.2200, 202.1400, 8
   tx0_vc[0], out, east, M6, 305.2200, 201.9360, 9
   tx0_flit[255], out, east, M4, 305.2200, 201.7560, 10
   tx0_flit[254], out, east, M6, 305.2200, 201.5520, 11
   tx0_flit[253], out, east, M4, 305.2200, 201.3720, 12
   tx0_flit[252], out, east, M6, 305.2200, 201.1680, 13
   tx0_flit[251], out, east, M4, 305.2200, 200.9880, 14
   tx0_flit[250], out, east, M6, 305.2200, 200.7840, 15
   tx0_flit[249], out, east, M4, 305.2200, 200.6040, 16
   tx0_flit[248], out, east, M6, 305.2200, 200.4000, 17
   tx0_flit[247], out, east, M4, 305.2200, 200.2200, 18
   tx0_flit[246], out, east, M6, 305.2200, 200.0160, 19
   tx0_flit[245], out, east, M4, 305.2200, 199.8360, 20
   tx0_flit[244], out, east, M6, 305.2200, 199.6320, 21
   tx0_flit[243], out, east, M4, 305.2200, 199.4520, 22
   tx0_flit[242], out, east, M6, 305.2200, 199.2480, 23
   tx0_flit[241], out, east, M4, 305.2200, 199.0680, 24
   tx0_flit[240], out, east, M6, 305.2200, 198.8640, 25
   tx0_flit[239], out, east, M4, 305.2200, 198.6840, 26
   tx0_flit[238], out, east, M6, 305.2200, 198.4800, 27
   tx0_flit[237], out, east, M4, 305.2200, 198.3000, 28
   tx0_flit[236], out, east, M6, 305.2200, 198.0960, 29
   tx0_flit[235], out, east, M4, 305.2200, 197.9160, 30
   tx0_flit[234], out, east, M6, 305.2200, 197.7120, 31
   tx0_flit[233], out, east, M4, 305.2200, 197.5320, 32
   tx0_flit[232], out, east, M6, 305.2200, 197.3280, 33
   tx0_flit[231], out, east, M4, 305.2200, 197.1480, 34
   tx0_flit[230], out, east, M6, 305.2200, 196.9440, 35
   tx0_flit[229], out, east, M4, 305.2200, 196.7640, 36
   tx0_flit[228], out, east, M6, 305.2200, 196.5600, 37
   tx0_flit[227], out, east, M4, 305.2200, 196.3800, 38
   tx0_flit[226], out, east, M6, 305.2200, 196.1760, 39
   tx0_flit[225], out, east, M4, 305.2200, 195.9960, 40
   tx0_flit[224], out, east, M6, 305.2200, 195.7920, 41
   tx0_flit[223], out, east, M4, 305.2200, 195.6120, 42
   tx0_flit[222], out, east, M6, 305.2200, 195.4080, 43
   tx0_flit[221], out, east, M4, 305.2200, 195.2280, 44
   tx0_flit[220], out, east, M6, 305.2200, 195.0240, 45
   tx0_flit[219], out, east, M4, 305.2200, 194.8440, 46
   tx0_flit[218], out, east, M6, 305.2200, 194.6400, 47
   tx0_flit[217], out, east, M4, 305.2200, 194.4600, 48
   tx0_flit[216], out, east, M6, 305.2200, 194.2560, 49
   tx0_flit[215], out, east, M4, 305.2200, 194.0760, 50
   tx0_flit[214], out, east, M6, 305.2200, 193.8720, 51
   tx0_flit[213], out, east, M4, 305.2200, 193.6920, 52
   tx0_flit[212], out, east, M6, 305.2200, 193.4880, 53
   tx0_flit[211], out, east, M4, 305.2200, 193.3080, 54
   tx0_flit[210], out, east, M6, 305.2200, 193.1040, 55
   tx0_flit[209], out, east, M4, 305.2200, 192.9240, 56
   tx0_flit[208], out, east, M6, 305.2200, 192.7200, 57
   tx0_flit[207], out, east, M4, 305.2200, 192.5400, 58
   tx0_flit[206], out, east, M6, 305.2200, 192.3360, 59
   tx0_flit[205], out, east, M4, 305.2200, 192.1560, 60
   tx0_flit[204], out, east, M6, 305.2200, 191.9520, 61
   tx0_flit[203], out, east, M4, 305.2200, 191.7720, 62
   tx0_flit[202], out, east, M6, 305.2200, 191.5680, 63
   tx0_flit[201], out, east, M4, 305.2200, 191.3880, 64
   tx0_flit[200], out, east, M6, 305.2200, 191.1840, 65
   tx0_flit[199], out, east, M4, 305.2200, 191.0040, 66
   tx0_flit[198], out, east, M6, 305.2200, 190.8000, 67
   tx0_flit[197], out, east, M4, 305.2200, 190.6200, 68
   tx0_flit[196], out, east, M6, 305.2200, 190.4160, 69
   tx0_flit[195], out, east, M4, 305.2200, 190.2360, 70
   tx0_flit[194], out, east, M6, 305.2200, 190.0320, 71
   tx0_flit[193], out, east, M4, 305.2200, 189.8520, 72
   tx0_flit[192], out, east, M6, 305.2200, 189.6480, 73
   tx0_flit[191], out, east, M4, 305.2200, 189.4680, 74
   tx0_flit[190], out, east, M6, 305.2200, 189.2640, 75
   tx0_flit[189], out, east, M4, 305.2200, 189.0840, 76
   tx0_flit[188], out, east, M6, 305.2200, 188.8800, 77
   tx0_flit[187], out, east, M4, 305.2200, 188.7000, 78
   tx0_flit[186], out, east, M6, 305.2200, 188.4960, 79
   tx0_flit[185], out, east, M4, 305.2200, 188.3160, 80
   tx0_flit[184], out, east, M6, 305.2200, 188.1120, 81
   tx0_flit[183], out, east, M4, 305.2200, 187.9320, 82
   tx0_flit[182], out, east, M6, 305.2200, 187.7280, 83
   tx0_flit[181], out, east, M4, 305.2200, 187.5480, 84
   tx0_flit[180], out, east, M6, 305.2200, 187.3440, 85
   tx0_flit[179], out, east, M4, 305.2200, 187.1640, 86
   tx0_flit[178], out, east, M6, 305.2200, 186.9600, 87
   tx0_flit[177], out, east, M4, 305.2200, 186.7800, 88
   tx0_flit[176], out, east, M6, 305.2200, 186.5760, 89
   tx0_flit[175], out, east, M4, 305.2200, 186.3960, 90
   tx0_flit[174], out, east, M6, 305.2200, 186.1920, 91
   tx0_flit[173], out, east, M4, 305.2200, 186.0120, 92
   tx0_flit[172], out, east, M6, 305.2200, 185.8080, 93
   tx0_flit[171], out, east, M4, 305.2200, 185.6280, 94
   tx0_flit[170], out, east, M6, 305.2200, 185.4240, 95
   tx0_flit[169], out, east, M4, 305.2200, 185.2440, 96
   tx0_flit[168], out, east, M6, 305.2200, 185.0400, 97
   tx0_flit[167], out, east, M4, 305.2200, 184.8600, 98
   tx0_flit[166], out, east, M6, 305.2200, 184.6560, 99
   tx0_flit[165], out, east, M4, 305.2200, 184.4760, 100
   tx0_flit[164], out, east, M6, 305.2200, 184.2720, 101
   tx0_flit[163], out, east, M4, 305.2200, 184.0920, 102
   tx0_flit[162], out, east, M6, 305.2200, 183.8880, 103
   tx0_flit[161], out, east, M4, 305.2200, 183.7080, 104
   tx0_flit[160], out, east, M6, 305.2200, 183.5040, 105
   tx0_flit[159], out, east, M4, 305.2200, 183.3240, 106
   tx0_flit[158], out, east, M6, 305.2200, 183.1200, 107
   tx0_flit[157], out, east, M4, 305.2200, 182.9400, 108
   tx0_flit[156], out, east, M6, 305.2200, 182.7360, 109
   tx0_flit[155], out, east, M4, 305.2200, 182.5560, 110
   tx0_flit[154], out, east, M6, 305.2200, 182.3520, 111
   tx0_flit[153], out, east, M4, 305.2200, 182.1720, 112
   tx0_flit[152], out, east, M6, 305.2200, 181.9680, 113
   tx0_flit[151], out, east, M4, 305.2200, 181.7880, 114
   tx0_flit[150], out, east, M6, 305.2200, 181.5840, 115
   tx0_flit[149], out, east, M4, 305.2200, 181.4040, 116
   tx0_flit[148], out, east, M6, 305.2200, 181.2000, 117
   tx0_flit[147], out, east, M4, 305.2200, 181.0200, 118
   tx0_flit[146], out, east, M6, 305.2200, 180.8160, 119
   tx0_flit[145], out, east, M4, 305.2200, 180.6360, 120
   tx0_flit[144], out, east, M6, 305.2200, 180.4320, 121
   tx0_flit[143], out, east, M4, 305.2200, 180.2520, 122
   tx0_flit[142], out, east, M6, 305.2200, 180.0480, 123
   tx0_flit[141], out, east, M4, 305.2200, 179.8680, 124
   tx0_flit[140], out, east, M6, 305.2200, 179.6640, 125
   tx0_flit[139], out, east, M4, 305.2200, 179.4840, 126
   tx0_flit[138], out, east, M6, 305.2200, 179.2800, 127
   tx0_flit[137], out, east, M4, 305.2200, 179.1000, 128
   tx0_flit[136], out, east, M6, 305.2200, 178.8960, 129
   tx0_flit[135], out, east, M4, 305.2200, 178.7160, 130
   tx0_flit[134], out, east, M6, 305.2200, 178.5120, 131
   tx0_flit[133], out, east, M4, 305.2200, 178.3320, 132
   tx0_flit[132], out, east, M6, 305.2200, 178.1280, 133
   tx0_flit[131], out, east, M4, 305.2200, 177.9480, 134
   tx0_flit[130], out, east, M6, 305.2200, 177.7440, 135
   tx0_flit[129], out, east, M4, 305.2200, 177.5640, 136
   tx0_flit[128], out, east, M6, 305.2200, 177.3600, 137
   tx0_flit[127], out, east, M4, 305.2200, 177.1800, 138
   tx0_flit[126], out, east, M6, 305.2200, 176.9760, 139
   tx0_flit[125], out, east, M4, 305.2200, 176.7960, 140
   tx0_flit[124], out, east, M6, 305.2200, 176.5920, 141
   tx0_flit[123], out, east, M4, 305.2200, 176.4120, 142
   tx0_flit[122], out, east, M6, 305.2200, 176.2080, 143
   tx0_flit[121], out, east, M4, 305.2200, 176.0280, 144
   tx0_flit[120], out, east, M6, 305.2200, 175.8240, 145
   tx0_flit[119], out, east, M4, 305.2200, 175.6440, 146
   tx0_flit[118], out, east, M6, 305.2200, 175.4400, 147
   tx0_flit[117], out, east, M4, 305.2200, 175.2600, 148
   tx0_flit[116], out, east, M6, 305.2200, 175.0560, 149
   tx0_flit[115], out, east, M4, 305.2200, 174.8760, 150
   tx0_flit[114], out, east, M6, 305.2200, 174.6720, 151
   tx0_flit[113], out, east, M4, 305.2200, 174.4920, 152
   tx0_flit[112], out, east, M6, 305.2200, 174.2880, 153
   tx0_flit[111], out, east, M4, 305.2200, 174.1080, 154
   tx0_flit[110], out, east, M6, 305.2200, 173.9040, 155
   tx0_flit[109], out, east, M4, 305.2200, 173.7240, 156
   tx0_flit[108], out, east, M6, 305.2200, 173.5200, 157
   tx0_flit[107], out, east, M4, 305.2200, 173.3400, 158
   tx0_flit[106], out, east, M6, 305.2200, 173.1360, 159
   tx0_flit[105], out, east, M4, 305.2200, 172.9560, 160
   tx0_flit[104], out, east, M6, 305.2200, 172.7520, 161
   tx0_flit[103], out, east, M4, 305.2200, 172.5720, 162
   tx0_flit[102], out, east, M6, 305.2200, 172.3680, 163
   tx0_flit[101], out, east, M4, 305.2200, 172.1880, 164
   tx0_flit[100], out, east, M6, 305.2200, 171.9840, 165
   tx0_flit[99], out, east, M4, 305.2200, 171.8040, 166
   tx0_flit[98], out, east, M6, 305.2200, 171.6000, 167
   tx0_flit[97], out, east, M4, 305.2200, 171.4200, 168
   tx0_flit[96], out, east, M6, 305.2200, 171.2160, 169
   tx0_flit[95], out, east, M4, 305.2200, 171.0360, 170
   tx0_flit[94], out, east, M6, 305.2200, 170.8320, 171
   tx0_flit[93], out, east, M4, 305.2200, 170.6520, 172
   tx0_flit[92], out, east, M6, 305.2200, 170.4480, 173
   tx0_flit[91], out, east, M4, 305.2200, 170.2680, 174
   tx0_flit[90], out, east, M6, 305.2200, 170.0640, 175
   tx0_flit[89], out, east, M4, 305.2200, 169.8840, 176
   tx0_flit[88], out, east, M6, 305.2200, 169.6800, 177
   tx0_flit[87], out, east, M4, 305.2200, 169.5000, 178
   tx0_flit[86], out, east, M6, 305.2200, 169.2960, 179
   tx0_flit[85], out, east, M4, 305.2200, 169.1160, 180
   tx0_flit[84], out, east, M6, 305.2200, 168.9120, 181
   tx0_flit[83], out, east, M4, 305.2200, 168.7320, 182
   tx0_flit[82], out, east, M6, 305.2200, 168.5280, 183
   tx0_flit[81], out, east, M4, 305.2200, 168.3480, 184
   tx0_flit[80], out, east, M6, 305.2200, 168.1440, 185
   tx0_flit[79], out, east, M4, 305.2200, 167.9640, 186
   tx0_flit[78], out, east, M6, 305.2200, 167.7600, 187
   tx0_flit[77], out, east, M4, 305.2200, 167.5800, 188
   tx0_flit[76], out, east, M6, 305.2200, 167.3760, 189
   tx0_flit[75], out, east, M4, 305.2200, 167.1960, 190
   tx0_flit[74], out, east, M6, 305.2200, 166.9920, 191
   tx0_flit[73], out, east, M4, 305.2200, 166.8120, 192
   tx0_flit[72], out, east, M6, 305.2200, 166.6080, 193
   tx0_flit[71], out, east, M4, 305.2200, 166.4280, 194
   tx0_flit[70], out, east, M6, 305.2200, 166.2240, 195
   tx0_flit[69], out, east, M4, 305.2200, 166.0440, 196
   tx0_flit[68], out, east, M6, 305.2200, 165.8400, 197
   tx0_flit[67], out, east, M4, 305.2200, 165.6600, 198
   tx0_flit[66], out, east, M6, 305.2200, 165.4560, 199
   tx0_flit[65], out, east, M4, 305.2200, 165.2760, 200
   tx0_flit[64], out, east, M6, 305.2200, 165.0720, 201
   tx0_flit[63], out, east, M4, 305.2200, 164.8920, 202
   tx0_flit[62], out, east, M6, 305.2200, 164.6880, 203
   tx0_flit[61], out, east, M4, 305.2200, 164.5080, 204
   tx0_flit[60], out, east, M6, 305.2200, 164.3040, 205
   tx0_flit[59], out, east, M4, 305.2200, 164.1240, 206
   tx0_flit[58], out, east, M6, 305.2200, 163.9200, 207
   tx0_flit[57], out, east, M4, 305.2200, 163.7400, 208
   tx0_flit[56], out, east, M6, 305.2200, 163.5360, 209
   tx0_flit[55], out, east, M4, 305.2200, 163.3560, 210
   tx0_flit[54], out, east, M6, 305.2200, 163.1520, 211
   tx0_flit[53], out, east, M4, 305.2200, 162.9720, 212
   tx0_flit[52], out, east, M6, 305.2200, 162.7680, 213
   tx0_flit[51], out, east, M4, 305.2200, 162.5880, 214
   tx0_flit[50], out, east, M6, 305.2200, 162.3840, 215
   tx0_flit[49], out, east, M4, 305.2200, 162.2040, 216
   tx0_flit[48], out, east, M6, 305.2200, 162.0000, 217
   tx0_flit[47], out, east, M4, 305.2200, 161.8200, 218
   tx0_flit[46], out, east, M6, 305.2200, 161.6160, 219
   tx0_flit[45], out, east, M4, 305.2200, 161.4360, 220
   tx0_flit[44], out, east, M6, 305.2200, 161.2320, 221
   tx0_flit[43], out, east, M4, 305.2200, 161.0520, 222
   tx0_flit[42], out, east, M6, 305.2200, 160.8480, 223
   tx0_flit[41], out, east, M4, 305.2200, 160.6680, 224
   tx0_flit[40], out, east, M6, 305.2200, 160.4640, 225
   tx0_flit[39], out, east, M4, 305.2200, 160.2840, 226
   tx0_flit[38], out, east, M6, 305.2200, 160.0800, 227
   tx0_flit[37], out, east, M4, 305.2200, 159.9000, 228
   tx0_flit[36], out, east, M6, 305.2200, 159.6960, 229
   tx0_flit[35], out, east, M4, 305.2200, 159.5160, 230
   tx0_flit[34], out, east, M6, 305.2200, 159.3120, 231
   tx0_flit[33], out, east, M4, 305.2200, 159.1320, 232
   tx0_flit[32], out, east, M6, 305.2200, 158.9280, 233
   tx0_flit[31], out, east, M4, 305.2200, 158.7480, 234
   tx0_flit[30], out, east, M6, 305.2200, 158.5440, 235
   tx0_flit[29], out, east, M4, 305.2200, 158.3640, 236
   tx0_flit[28], out, east, M6, 305.2200, 158.1600, 237
   tx0_flit[27], out, east, M4, 305.2200, 157.9800, 238
   tx0_flit[26], out, east, M6, 305.2200, 157.7760, 239
   tx0_flit[25], out, east, M4, 305.2200, 157.5960, 240
   tx0_flit[24], out, east, M6, 305.2200, 157.3920, 241
   tx0_flit[23], out, east, M4, 305.2200, 157.2120, 242
   tx0_flit[22], out, east, M6, 305.2200, 157.0080, 243
   tx0_flit[21], out, east, M4, 305.2200, 156.8280, 244
   tx0_flit[20], out, east, M6, 305.2200, 156.6240, 245
   tx0_flit[19], out, east, M4, 305.2200, 156.4440, 246
   tx0_flit[18], out, east, M6, 305.2200, 156.2400, 247
   tx0_flit[17], out, east, M4, 305.2200, 156.0600, 248
   tx0_flit[16], out, east, M6, 305.2200, 155.8560, 249
   tx0_flit[15], out, east, M4, 305.2200, 155.6760, 250
   tx0_flit[14], out, east, M6, 305.2200, 155.4720, 251
   tx0_flit[13], out, east, M4, 305.2200, 155.2920, 252
   tx0_flit[12], out, east, M6, 305.2200, 155.0880, 253
   tx0_flit[11], out, east, M4, 305.2200, 154.9080, 254
   tx0_flit[10], out, east, M6, 305.2200, 154.7040, 255
   tx0_flit[9], out, east, M4, 305.2200, 154.5240, 256
   tx0_flit[8], out, east, M6, 305.2200, 154.3200, 257
   tx0_flit[7], out, east, M4, 305.2200, 154.1400, 258
   tx0_flit[6], out, east, M6, 305.2200, 153.9360, 259
   tx0_flit[5], out, east, M4, 305.2200, 153.7560, 260
   tx0_flit[4], out, east, M6, 305.2200, 153.5520, 261
   tx0_flit[3], out, east, M4, 305.2200, 153.3720, 262
   tx0_flit[2], out, east, M6, 305.2200, 153.1680, 263
   tx0_flit[1], out, east, M4, 305.2200, 152.9880, 264
   tx0_flit[0], out, east, M6, 305.2200, 152.7840, 265
   tx1_credit[3], in, east, M4, 305.2200, 152.6040, 266
   tx1_credit[2], in, east, M6, 305.2200, 152.4000, 267
   tx1_credit[1], in, east, M4, 305.2200, 152.2200, 268
   tx1_credit[0], in, east, M6, 305.2200, 152.0160, 269
   tx1_valid, out, east, M4, 305.2200, 151.8360, 270
   tx1_head, out, east, M6, 305.2200, 151.6320, 271
   tx1_tail, out, east, M4, 305.2200, 151.4520, 272
   tx1_vc[1], out, east, M6, 305.2200, 151.2480, 273
   tx1_vc[0], out, east, M4, 305.2200, 151.0680, 274
   tx1_flit[255], out, east, M6, 305.2200, 150.8640, 275
   tx1_flit[254], out, east, M4, 305.2200, 150.6840, 276
   tx1_flit[253], out, east, M6, 305.2200, 150.4800, 277
   tx1_flit[252], out, east, M4, 305.2200, 150.3000, 278
   tx1_flit[251], out, east, M6, 305.2200, 150.0960, 279
   tx1_flit[250], out, east, M4, 305.2200, 149.9160, 280
   tx1_flit[249], out, east, M6, 305.2200, 149.7120, 281
   tx1_flit[248], out, east, M4, 305.2200, 149.5320, 282
   tx1_flit[247], out, east, M6, 305.2200, 149.3280, 283
   tx1_flit[246], out, east, M4, 305.2200, 149.1480, 284
   tx1_flit[245], out, east, M6, 305.2200, 148.9440, 285
   tx1_flit[244], out, east, M4, 305.2200, 148.7640, 286
   tx1_flit[243], out, east, M6, 305.2200, 148.5600, 287
   tx1_flit[242], out, east, M4, 305.2200, 148.3800, 288
   tx1_flit[241], out, east, M6, 305.2200, 148.1760, 289
   tx1_flit[240], out, east, M4, 305.2200, 147.9960, 290
   tx1_flit[239], out, east, M6, 305.2200, 147.7920, 291
   tx1_flit[238], out, east, M4, 305.2200, 147.6120, 292
   tx1_flit[237], out, east, M6, 305.2200, 147.4080, 293
   tx1_flit[236], out, east, M4, 305.2200, 147.2280, 294
   tx1_flit[235], out, east, M6, 305.2200, 147.0240, 295
   tx1_flit[234], out, east, M4, 305.2200, 146.8440, 296
   tx1_flit[233], out, east, M6, 305.2200, 146.6400, 297
   tx1_flit[232], out, east, M4, 305.2200, 146.4600, 298
   tx1_flit[231], out, east, M6, 305.2200, 146.2560, 299
   tx1_flit[230], out, east, M4, 305.2200, 146.0760, 300
   tx1_flit[229], out, east, M6, 305.2200, 145.8720, 301
   tx1_flit[228], out, east, M4, 305.2200, 145.6920, 302
   tx1_flit[227], out, east, M6, 305.2200, 145.4880, 303
   tx1_flit[226], out, east, M4, 305.2200, 145.3080, 304
   tx1_flit[225], out, east, M6, 305.2200, 145.1040, 305
   tx1_flit[224], out, east, M4, 305.2200, 144.9240, 306
   tx1_flit[223], out, east, M6, 305.2200, 144.7200, 307
   tx1_flit[222], out, east, M4, 305.2200, 144.5400, 308
   tx1_flit[221], out, east, M6, 305.2200, 144.3360, 309
   tx1_flit[220], out, east, M4, 305.2200, 144.1560, 310
   tx1_flit[219], out, east, M6, 305.2200, 143.9520, 311
   tx1_flit[218], out, east, M4, 305.2200, 143.7720, 312
   tx1_flit[217], out, east, M6, 305.2200, 143.5680, 313
   tx1_flit[216], out, east, M4, 305.2200, 143.3880, 314
   tx1_flit[215], out, east, M6, 305.2200, 143.1840, 315
   tx1_flit[214], out, east, M4, 305.2200, 143.0040, 316
   tx1_flit[213], out, east, M6, 305.2200, 142.8000, 317
   tx1_flit[212], out, east, M4, 305.2200, 142.6200, 318
   tx1_flit[211], out, east, M6, 305.2200, 142.4160, 319
   tx1_flit[210], out, east, M4, 305.2200, 142.2360, 320
   tx1_flit[209], out, east, M6, 305.2200, 142.0320, 321
   tx1_flit[208], out, east, M4, 305.2200, 141.8520, 322
   tx1_flit[207], out, east, M6, 305.2200, 141.6480, 323
   tx1_flit[206], out, east, M4, 305.2200, 141.4680, 324
   tx1_flit[205], out, east, M6, 305.2200, 141.2640, 325
   tx1_flit[204], out, east, M4, 305.2200, 141.0840, 326
   tx1_flit[203], out, east, M6, 305.2200, 140.8800, 327
   tx1_flit[202], out, east, M4, 305.2200, 140.7000, 328
   tx1_flit[201], out, east, M6, 305.2200, 140.4960, 329
   tx1_flit[200], out, east, M4, 305.2200, 140.3160, 330
   tx1_flit[199], out, east, M6, 305.2200, 140.1120, 331
   tx1_flit[198], out, east, M4, 305.2200, 139.9320, 332
   tx1_flit[197], out, east, M6, 305.2200, 139.7280, 333
   tx1_flit[196], out, east, M4, 305.2200, 139.5480, 334
   tx1_flit[195], out, east, M6, 305.2200, 139.3440, 335
   tx1_flit[194], out, east, M4, 305.2200, 139.1640, 336
   tx1_flit[193], out, east, M6, 305.2200, 138.9600, 337
   tx1_flit[192], out, east, M4, 305.2200, 138.7800, 338
   tx1_flit[191], out, east, M6, 305.2200, 138.5760, 339
   tx1_flit[190], out, east, M4, 305.2200, 138.3960, 340
   tx1_flit[189], out, east, M6, 305.2200, 138.1920, 341
   tx1_flit[188], out, east, M4, 305.2200, 138.0120, 342
   tx1_flit[187], out, east, M6, 305.2200, 137.8080, 343
   tx1_flit[186], out, east, M4, 305.2200, 137.6280, 344
   tx1_flit[185], out, east, M6, 305.2200, 137.4240, 345
   tx1_flit[184], out, east, M4, 305.2200, 137.2440, 346
   tx1_flit[183], out, east, M6, 305.2200, 137.0400, 347
   tx1_flit[182], out, east, M4, 305.2200, 136.8600, 348
   tx1_flit[181], out, east, M6, 305.2200, 136.6560, 349
   tx1_flit[180], out, east, M4, 305.2200, 136.4760, 350
   tx1_flit[179], out, east, M6, 305.2200, 136.2720, 351
   tx1_flit[178], out, east, M4, 305.2200, 136.0920, 352
   tx1_flit[177], out, east, M6, 305.2200, 135.8880, 353
   tx1_flit[176], out, east, M4, 305.2200, 135.7080, 354
   tx1_flit[175], out, east, M6, 305.2200, 135.5040, 355
   tx1_flit[174], out, east, M4, 305.2200, 135.3240, 356
   tx1_flit[173], out, east, M6, 305.2200, 135.1200, 357
   tx1_flit[172], out, east, M4, 305.2200, 134.9400, 358
   tx1_flit[171], out, east, M6, 305.2200, 134.7360, 359
   tx1_flit[170], out, east, M4, 305.2200, 134.5560, 360
   tx1_flit[169], out, east, M6, 305.2200, 134.3520, 361
   tx1_flit[168], out, east, M4, 305.2200, 134.1720, 362
   tx1_flit[167], out, east, M6, 305.2200, 133.9680, 363
   tx1_flit[166], out, east, M4, 305.2200, 133.7880, 364
   tx1_flit[165], out, east, M6, 305.2200, 133.5840, 365
   tx1_flit[164], out, east, M4, 305.2200, 133.4040, 366
   tx1_flit[163], out, east, M6, 305.2200, 133.2000, 367
   tx1_flit[162], out, east, M4, 305.2200, 133.0200, 368
   tx1_flit[161], out, east, M6, 305.2200, 132.8160, 369
   tx1_flit[160], out, east, M4, 305.2200, 132.6360, 370
   tx1_flit[159], out, east, M6, 305.2200, 132.4320, 371
   tx1_flit[158], out, east, M4, 305.2200, 132.2520, 372
   tx1_flit[157], out, east, M6, 305.2200, 132.0480, 373
   tx1_flit[156], out, east, M4, 305.2200, 131.8680, 374
   tx1_flit[155], out, east, M6, 305.2200, 131.6640, 375
   tx1_flit[154], out, east, M4, 305.2200, 131.4840, 376
   tx1_flit[153], out, east, M6, 305.2200, 131.2800, 377
   tx1_flit[152], out, east, M4, 305.2200, 131.1000, 378
   tx1_flit[151], out, east, M6, 305.2200, 130.8960, 379
   tx1_flit[150], out, east, M4, 305.2200, 130.7160, 380
   tx1_flit[149], out, east, M6, 305.2200, 130.5120, 381
   tx1_flit[148], out, east, M4, 305.2200, 130.3320, 382
   tx1_flit[147], out, east, M6, 305.2200, 130.1280, 383
   tx1_flit[146], out, east, M4, 305.2200, 129.9480, 384
   tx1_flit[145], out, east, M6, 305.2200, 129.7440, 385
   tx1_flit[144], out, east, M4, 305.2200, 129.5640, 386
   tx1_flit[143], out, east, M6, 305.2200, 129.3600, 387
   tx1_flit[142], out, east, M4, 305.2200, 129.1800, 388
   tx1_flit[141], out, east, M6, 305.2200, 128.9760, 389
   tx1_flit[140], out, east, M4, 305.2200, 128.7960, 390
   tx1_flit[139], out, east, M6, 305.2200, 128.5920, 391
   tx1_flit[138], out, east, M4, 305.2200, 128.4120, 392
   tx1_flit[137], out, east, M6, 305.2200, 128.2080, 393
   tx1_flit[136], out, east, M4, 305.2200, 128.0280, 394
   tx1_flit[135], out, east, M6, 305.2200, 127.8240, 395
   tx1_flit[134], out, east, M4, 305.2200, 127.6440, 396
   tx1_flit[133], out, east, M6, 305.2200, 127.4400, 397
   tx1_flit[132], out, east, M4, 305.2200, 127.2600, 398
   tx1_flit[131], out, east, M6, 305.2200, 127.0560, 399
   tx1_flit[130], out, east, M4, 305.2200, 126.8760, 400
   tx1_flit[129], out, east, M6, 305.2200, 126.6720, 401
   tx1_flit[128], out, east, M4, 305.2200, 126.4920, 402
   tx1_flit[127], out, east, M6, 305.2200, 126.2880, 403
   tx1_flit[126], out, east, M4, 305.2200, 126.1080, 404
   tx1_flit[125], out, east, M6, 305.2200, 125.9040, 405
   tx1_flit[124], out, east, M4, 305.2200, 125.7240, 406
   tx1_flit[123], out, east, M6, 305.2200, 125.5200, 407
   tx1_flit[122], out, east, M4, 305.2200, 125.3400, 408
   tx1_flit[121], out, east, M6, 305.2200, 125.1360, 409
   tx1_flit[120], out, east, M4, 305.2200, 124.9560, 410
   tx1_flit[119], out, east, M6, 305.2200, 124.7520, 411
   tx1_flit[118], out, east, M4, 305.2200, 124.5720, 412
   tx1_flit[117], out, east, M6, 305.2200, 124.3680, 413
   tx1_flit[116], out, east, M4, 305.2200, 124.1880, 414
   tx1_flit[115], out, east, M6, 305.2200, 123.9840, 415
   tx1_flit[114], out, east, M4, 305.2200, 123.8040, 416
   tx1_flit[113], out, east, M6, 305.2200, 123.6000, 417
   tx1_flit[112], out, east, M4, 305.2200, 123.4200, 418
   tx1_flit[111], out, east, M6, 305.2200, 123.2160, 419
   tx1_flit[110], out, east, M4, 305.2200, 123.0360, 420
   tx1_flit[109], out, east, M6, 305.2200, 122.8320, 421
   tx1_flit[108], out, east, M4, 305.2200, 122.6520, 422
   tx1_flit[107], out, east, M6, 305.2200, 122.4480, 423
   tx1_flit[106], out, east, M4, 305.2200, 122.2680, 424
   tx1_flit[105], out, east, M6, 305.2200, 122.0640, 425
   tx1_flit[104], out, east, M4, 305.2200, 121.8360, 426
   tx1_flit[103], out, east, M6, 305.2200, 121.6800, 427
   tx1_flit[102], out, east, M4, 305.2200, 121.4520, 428
   tx1_flit[101], out, east, M6, 305.2200, 121.2960, 429
   tx1_flit[100], out, east, M4, 305.2200, 121.0680, 430
   tx1_flit[99], out, east, M6, 305.2200, 120.9120, 431
   tx1_flit[98], out, east, M4, 305.2200, 120.6840, 432
   tx1_flit[97], out, east, M6, 305.2200, 120.5280, 433
   tx1_flit[96], out, east, M4, 305.2200, 120.3000, 434
   tx1_flit[95], out, east, M6, 305.2200, 120.1440, 435
   tx1_flit[94], out, east, M4, 305.2200, 119.9160, 436
   tx1_flit[93], out, east, M6, 305.2200, 119.7600, 437
   tx1_flit[92], out, east, M4, 305.2200, 119.5320, 438
   tx1_flit[91], out, east, M6, 305.2200, 119.3760, 439
   tx1_flit[90], out, east, M4, 305.2200, 119.1480, 440
   tx1_flit[89], out, east, M6, 305.2200, 118.9920, 441
   tx1_flit[88], out, east, M4, 305.2200, 118.7640, 442
   tx1_flit[87], out, east, M6, 305.2200, 118.6080, 443
   tx1_flit[86], out, east, M4, 305.2200, 118.3800, 444
   tx1_flit[85], out, east, M6, 305.2200, 118.2240, 445
   tx1_flit[84], out, east, M4, 305.2200, 117.9960, 446
   tx1_flit[83], out, east, M6, 305.2200, 117.8400, 447
   tx1_flit[82], out, east, M4, 305.2200, 117.6120, 448
   tx1_flit[81], out, east, M6, 305.2200, 117.4560, 449
   tx1_flit[80], out, east, M4, 305.2200, 117.2280, 450
   tx1_flit[79], out, east, M6, 305.2200, 117.0720, 451
   tx1_flit[78], out, east, M4, 305.2200, 116.8440, 452
   tx1_flit[77], out, east, M6, 305.2200, 116.6880, 453
   tx1_flit[76], out, east, M4, 305.2200, 116.4600, 454
   tx1_flit[75], out, east, M6, 305.2200, 116.3040, 455
   tx1_flit[74], out, east, M4, 305.2200, 116.0760, 456
   tx1_flit[73], out, east, M6, 305.2200, 115.9200, 457
   tx1_flit[72], out, east, M4, 305.2200, 115.6920, 458
   tx1_flit[71], out, east, M6, 305.2200, 115.5360, 459
   tx1_flit[70], out, east, M4, 305.2200, 115.3080, 460
   tx1_flit[69], out, east, M6, 305.2200, 115.1520, 461
   tx1_flit[68], out, east, M4, 305.2200, 114.9240, 462
   tx1_flit[67], out, east, M6, 305.2200, 114.7680, 463
   tx1_flit[66], out, east, M4, 305.2200, 114.5400, 464
   tx1_flit[65], out, east, M6, 305.2200, 114.3840, 465
   tx1_flit[64], out, east, M4, 305.2200, 114.1560, 466
   tx1_flit[63], out, east, M6, 305.2200, 114.0000, 467
   tx1_flit[62], out, east, M4, 305.2200, 113.7720, 468
   tx1_flit[61], out, east, M6, 305.2200, 113.6160, 469
   tx1_flit[60], out, east, M4, 305.2200, 113.3880, 470
   tx1_flit[59], out, east, M6, 305.2200, 113.2320, 471
   tx1_flit[58], out, east, M4, 305.2200, 113.0040, 472
   tx1_flit[57], out, east, M6, 305.2200, 112.8480, 473
   tx1_flit[56], out, east, M4, 305.2200, 112.6200, 474
   tx1_flit[55], out, east, M6, 305.2200, 112.4640, 475
   tx1_flit[54], out, east, M4, 305.2200, 112.2360, 476
   tx1_flit[53], out, east, M6, 305.2200, 112.0800, 477
   tx1_flit[52], out, east, M4, 305.2200, 111.8520, 478
   tx1_flit[51], out, east, M6, 305.2200, 111.6960, 479
   tx1_flit[50], out, east, M4, 305.2200, 111.4680, 480
   tx1_flit[49], out, east, M6, 305.2200, 111.3120, 481
   tx1_flit[48], out, east, M4, 305.2200, 111.0840, 482
   tx1_flit[47], out, east, M6, 305.2200, 110.9280, 483
   tx1_flit[46], out, east, M4, 305.2200, 110.7000, 484
   tx1_flit[45], out, east, M6, 305.2200, 110.5440, 485
   tx1_flit[44], out, east, M4, 305.2200, 110.3160, 486
   tx1_flit[43], out, east, M6, 305.2200, 110.1600, 487
   tx1_flit[42], out, east, M4, 305.2200, 109.9320, 488
   tx1_flit[41], out, east, M6, 305.2200, 109.7760, 489
   tx1_flit[40], out, east, M4, 305.2200, 109.5480, 490
   tx1_flit[39], out, east, M6, 305.2200, 109.3920, 491
   tx1_flit[38], out, east, M4, 305.2200, 109.1640, 492
   tx1_flit[37], out, east, M6, 305.2200, 109.0080, 493
   tx1_flit[36], out, east, M4, 305.2200, 108.7800, 494
   tx1_flit[35], out, east, M6, 305.2200, 108.6240, 495
   tx1_flit[34], out, east, M4, 305.2200, 108.3960, 496
   tx1_flit[33], out, east, M6, 305.2200, 108.2400, 497
   tx1_flit[32], out, east, M4, 305.2200, 108.0120, 498
   tx1_flit[31], out, east, M6, 305.2200, 107.8560, 499
   tx1_flit[30], out, east, M4, 305.2200, 107.6280, 500
   tx1_flit[29], out, east, M6, 305.2200, 107.4720, 501
   tx1_flit[28], out, east, M4, 305.2200, 107.2440, 502
   tx1_flit[27], out, east, M6, 305.2200, 107.0880, 503
   tx1_flit[26], out, east, M4, 305.2200, 106.8600, 504
   tx1_flit[25], out, east, M6, 305.2200, 106.7040, 505
   tx1_flit[24], out, east, M4, 305.2200, 106.4760, 506
   tx1_flit[23], out, east, M6, 305.2200, 106.3200, 507
   tx1_flit[22], out, east, M4, 305.2200, 106.0920, 508
   tx1_flit[21], out, east, M6, 305.2200, 105.9360, 509
   tx1_flit[20], out, east, M4, 305.2200, 105.7080, 510
   tx1_flit[19], out, east, M6, 305.2200, 105.5520, 511
   tx1_flit[18], out, east, M4, 305.2200, 105.3240, 512
   tx1_flit[17], out, east, M6, 305.2200, 105.1680, 513
   tx1_flit[16], out, east, M4, 305.2200, 104.9400, 514
   tx1_flit[15], out, east, M6, 305.2200, 104.7840, 515
   tx1_flit[14], out, east, M4, 305.2200, 104.5560, 516
   tx1_flit[13], out, east, M6, 305.2200, 104.4000, 517
   tx1_flit[12], out, east, M4, 305.2200, 104.1720, 518
   tx1_flit[11], out, east, M6, 305.2200, 104.0160, 519
   tx1_flit[10], out, east, M4, 305.2200, 103.7880, 520
   tx1_flit[9], out, east, M6, 305.2200, 103.6320, 521
   tx1_flit[8], out, east, M4, 305.2200, 103.4040, 522
   tx1_flit[7], out, east, M6, 305.2200, 103.2480, 523
   tx1_flit[6], out, east, M4, 305.2200, 103.0200, 524
   tx1_flit[5], out, east, M6, 305.2200, 102.8640, 525
   tx1_flit[4], out, east, M4, 305.2200, 102.6360, 526
   tx1_flit[3], out, east, M6, 305.2200, 102.4800, 527
   tx1_flit[2], out, east, M4, 305.2200, 102.2520, 528
   tx1_flit[1], out, east, M6, 305.2200, 102.0960, 529
   tx1_flit[0], out, east, M4, 305.2200, 101.8680, 530
   tx2_credit[3], in, east, M6, 305.2200, 101.7120, 531
   tx2_credit[2], in, east, M4, 305.2200, 101.4840, 532
   tx2_credit[1], in, east, M6, 305.2200, 101.3280, 533
   tx2_credit[0], in, east, M4, 305.2200, 101.1000, 534
   tx2_valid, out, east, M6, 305.2200, 100.9440, 535
   tx2_head, out, east, M4, 305.2200, 100.7160, 536
   tx2_tail, out, east, M6, 305.2200, 100.5600, 537
   tx2_vc[1], out, east, M4, 305.2200, 100.3320, 538
   tx2_vc[0], out, east, M6, 305.2200, 100.1760, 539
   tx2_flit[255], out, east, M4, 305.2200, 99.9480, 540
   tx2_flit[254], out, east, M6, 305.2200, 99.7920, 541
   tx2_flit[253], out, east, M4, 305.2200, 99.5640, 542
   tx2_flit[252], out, east, M6, 305.2200, 99.4080, 543
   tx2_flit[251], out, east, M4, 305.2200, 99.1800, 544
   tx2_flit[250], out, east, M6, 305.2200, 99.0240, 545
   tx2_flit[249], out, east, M4, 305.2200, 98.7960, 546
   tx2_flit[248], out, east, M6, 305.2200, 98.6400, 547
   tx2_flit[247], out, east, M4, 305.2200, 98.4120, 548
   tx2_flit[246], out, east, M6, 305.2200, 98.2560, 549
   tx2_flit[245], out, east, M4, 305.2200, 98.0280, 550
   tx2_flit[244], out, east, M6, 305.2200, 97.8720, 551
   tx2_flit[243], out, east, M4, 305.2200, 97.6440, 552
   tx2_flit[242], out, east, M6, 305.2200, 97.4880, 553
   tx2_flit[241], out, east, M4, 305.2200, 97.2600, 554
   tx2_flit[240], out, east, M6, 305.2200, 97.1040, 555
   tx2_flit[239], out, east, M4, 305.2200, 96.8760, 556
   tx2_flit[238], out, east, M6, 305.2200, 96.7200, 557
   tx2_flit[237], out, east, M4, 305.2200, 96.4920, 558
   tx2_flit[236], out, east, M6, 305.2200, 96.3360, 559
   tx2_flit[235], out, east, M4, 305.2200, 96.1080, 560
   tx2_flit[234], out, east, M6, 305.2200, 95.9520, 561
   tx2_flit[233], out, east, M4, 305.2200, 95.7240, 562
   tx2_flit[232], out, east, M6, 305.2200, 95.5680, 563
   tx2_flit[231], out, east, M4, 305.2200, 95.3400, 564
   tx2_flit[230], out, east, M6, 305.2200, 95.1840, 565
   tx2_flit[229], out, east, M4, 305.2200, 94.9560, 566
   tx2_flit[228], out, east, M6, 305.2200, 94.8000, 567
   tx2_flit[227], out, east, M4, 305.2200, 94.5720, 568
   tx2_flit[226], out, east, M6, 305.2200, 94.4160, 569
   tx2_flit[225], out, east, M4, 305.2200, 94.1880, 570
   tx2_flit[224], out, east, M6, 305.2200, 94.0320, 571
   tx2_flit[223], out, east, M4, 305.2200, 93.8040, 572
   tx2_flit[222], out, east, M6, 305.2200, 93.6480, 573
   tx2_flit[221], out, east, M4, 305.2200, 93.4200, 574
   tx2_flit[220], out, east, M6, 305.2200, 93.2640, 575
   tx2_flit[219], out, east, M4, 305.2200, 93.0360, 576
   tx2_flit[218], out, east, M6, 305.2200, 92.8800, 577
   tx2_flit[217], out, east, M4, 305.2200, 92.6520, 578
   tx2_flit[216], out, east, M6, 305.2200, 92.4960, 579
   tx2_flit[215], out, east, M4, 305.2200, 92.2680, 580
   tx2_flit[214], out, east, M6, 305.2200, 92.1120, 581
   tx2_flit[213], out, east, M4, 305.2200, 91.8840, 582
   tx2_flit[212], out, east, M6, 305.2200, 91.7280, 583
   tx2_flit[211], out, east, M4, 305.2200, 91.5000, 584
   tx2_flit[210], out, east, M6, 305.2200, 91.3440, 585
   tx2_flit[209], out, east, M4, 305.2200, 91.1160, 586
   tx2_flit[208], out, east, M6, 305.2200, 90.9600, 587
   tx2_flit[207], out, east, M4, 305.2200, 90.7320, 588
   tx2_flit[206], out, east, M6, 305.2200, 90.5760, 589
   tx2_flit[205], out, east, M4, 305.2200, 90.3480, 590
   tx2_flit[204], out, east, M6, 305.2200, 90.1920, 591
   tx2_flit[203], out, east, M4, 305.2200, 89.9640, 592
   tx2_flit[202], out, east, M6, 305.2200, 89.8080, 593
   tx2_flit[201], out, east, M4, 305.2200, 89.5800, 594
   tx2_flit[200], out, east, M6, 305.2200, 89.4240, 595
   tx2_flit[199], out, east, M4, 305.2200, 89.1960, 596
   tx2_flit[198], out, east, M6, 305.2200, 89.0400, 597
   tx2_flit[197], out, east, M4, 305.2200, 88.8120, 598
   tx2_flit[196], out, east, M6, 305.2200, 88.6560, 599
   tx2_flit[195], out, east, M4, 305.2200, 88.4280, 600
   tx2_flit[194], out, east, M6, 305.2200, 88.2720, 601
   tx2_flit[193], out, east, M4, 305.2200, 88.0440, 602
   tx2_flit[192], out, east, M6, 305.2200, 87.8880, 603
   tx2_flit[191], out, east, M4, 305.2200, 87.6600, 604
   tx2_flit[190], out, east, M6, 305.2200, 87.5040, 605
   tx2_flit[189], out, east, M4, 305.2200, 87.2760, 606
   tx2_flit[188], out, east, M6, 305.2200, 87.1200, 607
   tx2_flit[187], out, east, M4, 305.2200, 86.8920, 608
   tx2_flit[186], out, east, M6, 305.2200, 86.7360, 609
   tx2_flit[185], out, east, M4, 305.2200, 86.5080, 610
   tx2_flit[184], out, east, M6, 305.2200, 86.3520, 611
   tx2_flit[183], out, east, M4, 305.2200, 86.1240, 612
   tx2_flit[182], out, east, M6, 305.2200, 85.9680, 613
   tx2_flit[181], out, east, M4, 305.2200, 85.7400, 614
   tx2_flit[180], out, east, M6, 305.2200, 85.5840, 615
   tx2_flit[179], out, east, M4, 305.2200, 85.3560, 616
   tx2_flit[178], out, east, M6, 305.2200, 85.2000, 617
   tx2_flit[177], out, east, M4, 305.2200, 84.9720, 618
   tx2_flit[176], out, east, M6, 305.2200, 84.8160, 619
   tx2_flit[175], out, east, M4, 305.2200, 84.5880, 620
   tx2_flit[174], out, east, M6, 305.2200, 84.4320, 621
   tx2_flit[173], out, east, M4, 305.2200, 84.2040, 622
   tx2_flit[172], out, east, M6, 305.2200, 84.0480, 623
   tx2_flit[171], out, east, M4, 305.2200, 83.8200, 624
   tx2_flit[170], out, east, M6, 305.2200, 83.6640, 625
   tx2_flit[169], out, east, M4, 305.2200, 83.4360, 626
   tx2_flit[168], out, east, M6, 305.2200, 83.2800, 627
   tx2_flit[167], out, east, M4, 305.2200, 83.0520, 628
   tx2_flit[166], out, east, M6, 305.2200, 82.8960, 629
   tx2_flit[165], out, east, M4, 305.2200, 82.6680, 630
   tx2_flit[164], out, east, M6, 305.2200, 82.5120, 631
   tx2_flit[163], out, east, M4, 305.2200, 82.2840, 632
   tx2_flit[162], out, east, M6, 305.2200, 82.1280, 633
   tx2_flit[161], out, east, M4, 305.2200, 81.9000, 634
   tx2_flit[160], out, east, M6, 305.2200, 81.7440, 635
   tx2_flit[159], out, east, M4, 305.2200, 81.5160, 636
   tx2_flit[158], out, east, M6, 305.2200, 81.3600, 637
   tx2_flit[157], out, east, M4, 305.2200, 81.1320, 638
   tx2_flit[156], out, east, M6, 305.2200, 80.9760, 639
   tx2_flit[155], out, east, M4, 305.2200, 80.7480, 640
   tx2_flit[154], out, east, M6, 305.2200, 80.5920, 641
   tx2_flit[153], out, east, M4, 305.2200, 80.3640, 642
   tx2_flit[152], out, east, M6, 305.2200, 80.2080, 643
   tx2_flit[151], out, east, M4, 305.2200, 79.9800, 644
   tx2_flit[150], out, east, M6, 305.2200, 79.8240, 645
   tx2_flit[149], out, east, M4, 305.2200, 79.5960, 646
   tx2_flit[148], out, east, M6, 305.2200, 79.4400, 647
   tx2_flit[147], out, east, M4, 305.2200, 79.2120, 648
   tx2_flit[146], out, east, M6, 305.2200, 79.0560, 649
   tx2_flit[145], out, east, M4, 305.2200, 78.8280, 650
   tx2_flit[144], out, east, M6, 305.2200, 78.6720, 651
   tx2_flit[143], out, east, M4, 305.2200, 78.4440, 652
   tx2_flit[142], out, east, M6, 305.2200, 78.2880, 653
   tx2_flit[141], out, east, M4, 305.2200, 78.0600, 654
   tx2_flit[140], out, east, M6, 305.2200, 77.9040, 655
   tx2_flit[139], out, east, M4, 305.2200, 77.6760, 656
   tx2_flit[138], out, east, M6, 305.2200, 77.5200, 657
   tx2_flit[137], out, east, M4, 305.2200, 77.2920, 658
   tx2_flit[136], out, east, M6, 305.2200, 77.1360, 659
   tx2_flit[135], out, east, M4, 305.2200, 76.9080, 660
   tx2_flit[134], out, east, M6, 305.2200, 76.7520, 661
   tx2_flit[133], out, east, M4, 305.2200, 76.5240, 662
   tx2_flit[132], out, east, M6, 305.2200, 76.3680, 663
   tx2_flit[131], out, east, M4, 305.2200, 76.1400, 664
   tx2_flit[130], out, east, M6, 305.2200, 75.9840, 665
   tx2_flit[129], out, east, M4, 305.2200, 75.7560, 666
   tx2_flit[128], out, east, M6, 305.2200, 75.6000, 667
   tx2_flit[127], out, east, M4, 305.2200, 75.3720, 668
   tx2_flit[126], out, east, M6, 305.2200, 75.2160, 669
   tx2_flit[125], out, east, M4, 305.2200, 74.9880, 670
   tx2_flit[124], out, east, M6, 305.2200, 74.8320, 671
   tx2_flit[123], out, east, M4, 305.2200, 74.6040, 672
   tx2_flit[122], out, east, M6, 305.2200, 74.4480, 673
   tx2_flit[121], out, east, M4, 305.2200, 74.2200, 674
   tx2_flit[120], out, east, M6, 305.2200, 74.0640, 675
   tx2_flit[119], out, east, M4, 305.2200, 73.8360, 676
   tx2_flit[118], out, east, M6, 305.2200, 73.6800, 677
   tx2_flit[117], out, east, M4, 305.2200, 73.4520, 678
   tx2_flit[116], out, east, M6, 305.2200, 73.2960, 679
   tx2_flit[115], out, east, M4, 305.2200, 73.0680, 680
   tx2_flit[114], out, east, M6, 305.2200, 72.9120, 681
   tx2_flit[113], out, east, M4, 305.2200, 72.6840, 682
   tx2_flit[112], out, east, M6, 305.2200, 72.5280, 683
   tx2_flit[111], out, east, M4, 305.2200, 72.3000, 684
   tx2_flit[110], out, east, M6, 305.2200, 72.1440, 685
   tx2_flit[109], out, east, M4, 305.2200, 71.9160, 686
   tx2_flit[108], out, east, M6, 305.2200, 71.7600, 687
   tx2_flit[107], out, east, M4, 305.2200, 71.5320, 688
   tx2_flit[106], out, east, M6, 305.2200, 71.3760, 689
   tx2_flit[105], out, east, M4, 305.2200, 71.1480, 690
   tx2_flit[104], out, east, M6, 305.2200, 70.9920, 691
   tx2_flit[103], out, east, M4, 305.2200, 70.7640, 692
   tx2_flit[102], out, east, M6, 305.2200, 70.6080, 693
   tx2_flit[101], out, east, M4, 305.2200, 70.3800, 694
   tx2_flit[100], out, east, M6, 305.2200, 70.2240, 695
   tx2_flit[99], out, east, M4, 305.2200, 69.9960, 696
   tx2_flit[98], out, east, M6, 305.2200, 69.8400, 697
   tx2_flit[97], out, east, M4, 305.2200, 69.6120, 698
   tx2_flit[96], out, east, M6, 305.2200, 69.4560, 699
   tx2_flit[95], out, east, M4, 305.2200, 69.2280, 700
   tx2_flit[94], out, east, M6, 305.2200, 69.0720, 701
   tx2_flit[93], out, east, M4, 305.2200, 68.8440, 702
   tx2_flit[92], out, east, M6, 305.2200, 68.6880, 703
   tx2_flit[91], out, east, M4, 305.2200, 68.4600, 704
   tx2_flit[90], out, east, M6, 305.2200, 68.3040, 705
   tx2_flit[89], out, east, M4, 305.2200, 68.0760, 706
   tx2_flit[88], out, east, M6, 305.2200, 67.9200, 707
   tx2_flit[87], out, east, M4, 305.2200, 67.6920, 708
   tx2_flit[86], out, east, M6, 305.2200, 67.5360, 709
   tx2_flit[85], out, east, M4, 305.2200, 67.3080, 710
   tx2_flit[84], out, east, M6, 305.2200, 67.1520, 711
   tx2_flit[83], out, east, M4, 305.2200, 66.9240, 712
   tx2_flit[82], out, east, M6, 305.2200, 66.7680, 713
   tx2_flit[81], out, east, M4, 305.2200, 66.5400, 714
   tx2_flit[80], out, east, M6, 305.2200, 66.3840, 715
   tx2_flit[79], out, east, M4, 305.2200, 66.1560, 716
   tx2_flit[78], out, east, M6, 305.2200, 66.0000, 717
   tx2_flit[77], out, east, M4, 305.2200, 65.7720, 718
   tx2_flit[76], out, east, M6, 305.2200, 65.6160, 719
   tx2_flit[75], out, east, M4, 305.2200, 65.3880, 720
   tx2_flit[74], out, east, M6, 305.2200, 65.2320, 721
   tx2_flit[73], out, east, M4, 305.2200, 65.0040, 722
   tx2_flit[72], out, east, M6, 305.2200, 64.8480, 723
   tx2_flit[71], out, east, M4, 305.2200, 64.6200, 724
   tx2_flit[70], out, east, M6, 305.2200, 64.4640, 725
   tx2_flit[69], out, east, M4, 305.2200, 64.2360, 726
   tx2_flit[68], out, east, M6, 305.2200, 64.0800, 727
   tx2_flit[67], out, east, M4, 305.2200, 63.8520, 728
   tx2_flit[66], out, east, M6, 305.2200, 63.6960, 729
   tx2_flit[65], out, east, M4, 305.2200, 63.4680, 730
   tx2_flit[64], out, east, M6, 305.2200, 63.3120, 731
   tx2_flit[63], out, east, M4, 305.2200, 63.0840, 732
   tx2_flit[62], out, east, M6, 305.2200, 62.9280, 733
   tx2_flit[61], out, east, M4, 305.2200, 62.7000, 734
   tx2_flit[60], out, east, M6, 305.2200, 62.5440, 735
   tx2_flit[59], out, east, M4, 305.2200, 62.3160, 736
   tx2_flit[58], out, east, M6, 305.2200, 62.1600, 737
   tx2_flit[57], out, east, M4, 305.2200, 61.9320, 738
   tx2_flit[56], out, east, M6, 305.2200, 61.7760, 739
   tx2_flit[55], out, east, M4, 305.2200, 61.5480, 740
   tx2_flit[54], out, east, M6, 305.2200, 61.3920, 741
   tx2_flit[53], out, east, M4, 305.2200, 61.1640, 742
   tx2_flit[52], out, east, M6, 305.2200, 61.0080, 743
   tx2_flit[51], out, east, M4, 305.2200, 60.7800, 744
   tx2_flit[50], out, east, M6, 305.2200, 60.6240, 745
   tx2_flit[49], out, east, M4, 305.2200, 60.3960, 746
   tx2_flit[48], out, east, M6, 305.2200, 60.2400, 747
   tx2_flit[47], out, east, M4, 305.2200, 60.0120, 748
   tx2_flit[46], out, east, M6, 305.2200, 59.8560, 749
   tx2_flit[45], out, east, M4, 305.2200, 59.6280, 750
   tx2_flit[44], out, east, M6, 305.2200, 59.4720, 751
   tx2_flit[43], out, east, M4, 305.2200, 59.2440, 752
   tx2_flit[42], out, east, M6, 305.2200, 59.0880, 753
   tx2_flit[41], out, east, M4, 305.2200, 58.8600, 754
   tx2_flit[40], out, east, M6, 305.2200, 58.7040, 755
   tx2_flit[39], out, east, M4, 305.2200, 58.4760, 756
   tx2_flit[38], out, east, M6, 305.2200, 58.3200, 757
   tx2_flit[37], out, east, M4, 305.2200, 58.0920, 758
   tx2_flit[36], out, east, M6, 305.2200, 57.9360, 759
   tx2_flit[35], out, east, M4, 305.2200, 57.7080, 760
   tx2_flit[34], out, east, M6, 305.2200, 57.5520, 761
   tx2_flit[33], out, east, M4, 305.2200, 57.3240, 762
   tx2_flit[32], out, east, M6, 305.2200, 57.1680, 763
   tx2_flit[31], out, east, M4, 305.2200, 56.9400, 764
   tx2_flit[30], out, east, M6, 305.2200, 56.7840, 765
   tx2_flit[29], out, east, M4, 305.2200, 56.5560, 766
   tx2_flit[28], out, east, M6, 305.2200, 56.4000, 767
   tx2_flit[27], out, east, M4, 305.2200, 56.1720, 768
   tx2_flit[26], out, east, M6, 305.2200, 56.0160, 769
   tx2_flit[25], out, east, M4, 305.2200, 55.7880, 770
   tx2_flit[24], out, east, M6, 305.2200, 55.6320, 771
   tx2_flit[23], out, east, M4, 305.2200, 55.4040, 772
   tx2_flit[22], out, east, M6, 305.2200, 55.2480, 773
   tx2_flit[21], out, east, M4, 305.2200, 55.0200, 774
   tx2_flit[20], out, east, M6, 305.2200, 54.8640, 775
   tx2_flit[19], out, east, M4, 305.2200, 54.6360, 776
   tx2_flit[18], out, east, M6, 305.2200, 54.4800, 777
   tx2_flit[17], out, east, M4, 305.2200, 54.2520, 778
   tx2_flit[16], out, east, M6, 305.2200, 54.0320, 779
   tx2_flit[15], out, east, M4, 305.2200, 53.8680, 780
   tx2_flit[14], out, east, M6, 305.2200, 53.6480, 781
   tx2_flit[13], out, east, M4, 305.2200, 53.4840, 782
   tx2_flit[12], out, east, M6, 305.2200, 53.2640, 783
   tx2_flit[11], out, east, M4, 305.2200, 53.1000, 784
   tx2_flit[10], out, east, M6, 305.2200, 52.8800, 785
   tx2_flit[9], out, east, M4, 305.2200, 52.7160, 786
   tx2_flit[8], out, east, M6, 305.2200, 52.4960, 787
   tx2_flit[7], out, east, M4, 305.2200, 52.3320, 788
   tx2_flit[6], out, east, M6, 305.2200, 52.1120, 789
   tx2_flit[5], out, east, M4, 305.2200, 51.9480, 790
   tx2_flit[4], out, east, M6, 305.2200, 51.7280, 791
   tx2_flit[3], out, east, M4, 305.2200, 51.5640, 792
   tx2_flit[2], out, east, M6, 305.2200, 51.3440, 793
   tx2_flit[1], out, east, M4, 305.2200, 51.1800, 794
   tx2_flit[0], out, east, M6, 305.2200, 50.9600, 795
   tx3_credit[3], in, east, M4, 305.2200, 50.7960, 796
   tx3_credit[2], in, east, M6, 305.2200, 50.5760, 797
   tx3_credit[1], in, east, M4, 305.2200, 50.4120, 798
   tx3_credit[0], in, east, M6, 305.2200, 50.1920, 799
   tx3_valid, out, east, M4, 305.2200, 50.0280, 800
   tx3_head, out, east, M6, 305.2200, 49.8080, 801
   tx3_tail, out, east, M4, 305.2200, 49.6440, 802
   tx3_vc[1], out, east, M6, 305.2200, 49.4240, 803
   tx3_vc[0], out, east, M4, 305.2200, 49.2600, 804
   tx3_flit[255], out, east, M6, 305.2200, 49.0400, 805
   tx3_flit[254], out, east, M4, 305.2200, 48.8760, 806
   tx3_flit[253], out, east, M6, 305.2200, 48.6560, 807
   tx3_flit[252], out, east, M4, 305.2200, 48.4920, 808
   tx3_flit[251], out, east, M6, 305.2200, 48.2720, 809
   tx3_flit[250], out, east, M4, 305.2200, 48.1080, 810
   tx3_flit[249], out, east, M6, 305.2200, 47.8880, 811
   tx3_flit[248], out, east, M4, 305.2200, 47.7240, 812
   tx3_flit[247], out, east, M6, 305.2200, 47.5040, 813
   tx3_flit[246], out, east, M4, 305.2200, 47.3400, 814
   tx3_flit[245], out, east, M6, 305.2200, 47.1200, 815
   tx3_flit[244], out, east, M4, 305.2200, 46.9560, 816
   tx3_flit[243], out, east, M6, 305.2200, 46.7360, 817
   tx3_flit[242], out, east, M4, 305.2200, 46.5720, 818
   tx3_flit[241], out, east, M6, 305.2200, 46.3520, 819
   tx3_flit[240], out, east, M4, 305.2200, 46.1880, 820
   tx3_flit[239], out, east, M6, 305.2200, 45.9680, 821
   tx3_flit[238], out, east, M4, 305.2200, 45.8040, 822
   tx3_flit[237], out, east, M6, 305.2200, 45.5840, 823
   tx3_flit[236], out, east, M4, 305.2200, 45.4200, 824
   tx3_flit[235], out, east, M6, 305.2200, 45.2000, 825
   tx3_flit[234], out, east, M4, 305.2200, 45.0360, 826
   tx3_flit[233], out, east, M6, 305.2200, 44.8160, 827
   tx3_flit[232], out, east, M4, 305.2200, 44.6520, 828
   tx3_flit[231], out, east, M6, 305.2200, 44.4320, 829
   tx3_flit[230], out, east, M4, 305.2200, 44.2680, 830
   tx3_flit[229], out, east, M6, 305.2200, 44.0480, 831
   tx3_flit[228], out, east, M4, 305.2200, 43.8840, 832
   tx3_flit[227], out, east, M6, 305.2200, 43.6640, 833
   tx3_flit[226], out, east, M4, 305.2200, 43.5000, 834
   tx3_flit[225], out, east, M6, 305.2200, 43.2800, 835
   tx3_flit[224], out, east, M4, 305.2200, 43.1160, 836
   tx3_flit[223], out, east, M6, 305.2200, 42.8960, 837
   tx3_flit[222], out, east, M4, 305.2200, 42.7320, 838
   tx3_flit[221], out, east, M6, 305.2200, 42.5120, 839
   tx3_flit[220], out, east, M4, 305.2200, 42.3480, 840
   tx3_flit[219], out, east, M6, 305.2200, 42.1280, 841
   tx3_flit[218], out, east, M4, 305.2200, 41.9640, 842
   tx3_flit[217], out, east, M6, 305.2200, 41.7440, 843
   tx3_flit[216], out, east, M4, 305.2200, 41.5800, 844
   tx3_flit[215], out, east, M6, 305.2200, 41.3600, 845
   tx3_flit[214], out, east, M4, 305.2200, 41.1960, 846
   tx3_flit[213], out, east, M6, 305.2200, 40.9760, 847
   tx3_flit[212], out, east, M4, 305.2200, 40.8120, 848
   tx3_flit[211], out, east, M6, 305.2200, 40.5920, 849
   tx3_flit[210], out, east, M4, 305.2200, 40.4280, 850
   tx3_flit[209], out, east, M6, 305.2200, 40.2080, 851
   tx3_flit[208], out, east, M4, 305.2200, 40.0440, 852
   tx3_flit[207], out, east, M6, 305.2200, 39.8240, 853
   tx3_flit[206], out, east, M4, 305.2200, 39.6600, 854
   tx3_flit[205], out, east, M6, 305.2200, 39.4400, 855
   tx3_flit[204], out, east, M4, 305.2200, 39.2760, 856
   tx3_flit[203], out, east, M6, 305.2200, 39.0560, 857
   tx3_flit[202], out, east, M4, 305.2200, 38.8920, 858
   tx3_flit[201], out, east, M6, 305.2200, 38.6720, 859
   tx3_flit[200], out, east, M4, 305.2200, 38.5080, 860
   tx3_flit[199], out, east, M6, 305.2200, 38.2880, 861
   tx3_flit[198], out, east, M4, 305.2200, 38.1240, 862
   tx3_flit[197], out, east, M6, 305.2200, 37.9040, 863
   tx3_flit[196], out, east, M4, 305.2200, 37.7400, 864
   tx3_flit[195], out, east, M6, 305.2200, 37.5200, 865
   tx3_flit[194], out, east, M4, 305.2200, 37.3560, 866
   tx3_flit[193], out, east, M6, 305.2200, 37.1360, 867
   tx3_flit[192], out, east, M4, 305.2200, 36.9720, 868
   tx3_flit[191], out, east, M6, 305.2200, 36.7520, 869
   tx3_flit[190], out, east, M4, 305.2200, 36.5880, 870
   tx3_flit[189], out, east, M6, 305.2200, 36.3680, 871
   tx3_flit[188], out, east, M4, 305.2200, 36.2040, 872
   tx3_flit[187], out, east, M6, 305.2200, 35.9840, 873
   tx3_flit[186], out, east, M4, 305.2200, 35.8200, 874
   tx3_flit[185], out, east, M6, 305.2200, 35.6000, 875
   tx3_flit[184], out, east, M4, 305.2200, 35.4360, 876
   tx3_flit[183], out, east, M6, 305.2200, 35.2160, 877
   tx3_flit[182], out, east, M4, 305.2200, 35.0520, 878
   tx3_flit[181], out, east, M6, 305.2200, 34.8320, 879
   tx3_flit[180], out, east, M4, 305.2200, 34.6680, 880
   tx3_flit[179], out, east, M6, 305.2200, 34.4480, 881
   tx3_flit[178], out, east, M4, 305.2200, 34.2840, 882
   tx3_flit[177], out, east, M6, 305.2200, 34.0640, 883
   tx3_flit[176], out, east, M4, 305.2200, 33.9000, 884
   tx3_flit[175], out, east, M6, 305.2200, 33.6800, 885
   tx3_flit[174], out, east, M4, 305.2200, 33.5160, 886
   tx3_flit[173], out, east, M6, 305.2200, 33.2960, 887
   tx3_flit[172], out, east, M4, 305.2200, 33.1320, 888
   tx3_flit[171], out, east, M6, 305.2200, 32.9120, 889
   tx3_flit[170], out, east, M4, 305.2200, 32.7480, 890
   tx3_flit[169], out, east, M6, 305.2200, 32.5280, 891
   tx3_flit[168], out, east, M4, 305.2200, 32.3640, 892
   tx3_flit[167], out, east, M6, 305.2200, 32.1440, 893
   tx3_flit[166], out, east, M4, 305.2200, 31.9800, 894
   tx3_flit[165], out, east, M6, 305.2200, 31.7600, 895
   tx3_flit[164], out, east, M4, 305.2200, 31.5960, 896
   tx3_flit[163], out, east, M6, 305.2200, 31.3760, 897
   tx3_flit[162], out, east, M4, 305.2200, 31.2120, 898
   tx3_flit[161], out, east, M6, 305.2200, 30.9920, 899
   tx3_flit[160], out, east, M4, 305.2200, 30.8280, 900
   tx3_flit[159], out, east, M6, 305.2200, 30.6080, 901
   tx3_flit[158], out, east, M4, 305.2200, 30.4440, 902
   tx3_flit[157], out, east, M6, 305.2200, 30.2240, 903
   tx3_flit[156], out, east, M4, 305.2200, 30.0600, 904
   tx3_flit[155], out, east, M6, 305.2200, 29.8400, 905
   tx3_flit[154], out, east, M4, 305.2200, 29.6760, 906
   tx3_flit[153], out, east, M6, 305.2200, 29.4560, 907
   tx3_flit[152], out, east, M4, 305.2200, 29.2920, 908
   tx3_flit[151], out, east, M6, 305.2200, 29.0720, 909
   tx3_flit[150], out, east, M4, 305.2200, 28.9080, 910
   tx3_flit[149], out, east, M6, 305.2200, 28.6880, 911
   tx3_flit[148], out, east, M4, 305.2200, 28.5240, 912
   tx3_flit[147], out, east, M6, 305.2200, 28.3040, 913
   tx3_flit[146], out, east, M4, 305.2200, 28.1400, 914
   tx3_flit[145], out, east, M6, 305.2200, 27.9200, 915
   tx3_flit[144], out, east, M4, 305.2200, 27.7560, 916
   tx3_flit[143], out, east, M6, 305.2200, 27.5360, 917
   tx3_flit[142], out, east, M4, 305.2200, 27.3720, 918
   tx3_flit[141], out, east, M6, 305.2200, 27.1520, 919
   tx3_flit[140], out, east, M4, 305.2200, 26.9880, 920
   tx3_flit[139], out, east, M6, 305.2200, 26.7680, 921
   tx3_flit[138], out, east, M4, 305.2200, 26.6040, 922
   tx3_flit[137], out, east, M6, 305.2200, 26.3840, 923
   tx3_flit[136], out, east, M4, 305.2200, 26.2200, 924
   tx3_flit[135], out, east, M6, 305.2200, 26.0000, 925
   tx3_flit[134], out, east, M4, 305.2200, 25.8360, 926
   tx3_flit[133], out, east, M6, 305.2200, 25.6160, 927
   tx3_flit[132], out, east, M4, 305.2200, 25.4520, 928
   tx3_flit[131], out, east, M6, 305.2200, 25.2320, 929
   tx3_flit[130], out, east, M4, 305.2200, 25.0680, 930
   tx3_flit[129], out, east, M6, 305.2200, 24.8480, 931
   tx3_flit[128], out, east, M4, 305.2200, 24.6840, 932
   tx3_flit[127], out, east, M6, 305.2200, 24.4640, 933
   tx3_flit[126], out, east, M4, 305.2200, 24.3000, 934
   tx3_flit[125], out, east, M6, 305.2200, 24.0800, 935
   tx3_flit[124], out, east, M4, 305.2200, 23.9160, 936
   tx3_flit[123], out, east, M6, 305.2200, 23.6960, 937
   tx3_flit[122], out, east, M4, 305.2200, 23.5320, 938
   tx3_flit[121], out, east, M6, 305.2200, 23.3120, 939
   tx3_flit[120], out, east, M4, 305.2200, 23.1480, 940
   tx3_flit[119], out, east, M6, 305.2200, 22.9280, 941
   tx3_flit[118], out, east, M4, 305.2200, 22.7640, 942
   tx3_flit[117], out, east, M6, 305.2200, 22.5440, 943
   tx3_flit[116], out, east, M4, 305.2200, 22.3800, 944
   tx3_flit[115], out, east, M6, 305.2200, 22.1600, 945
   tx3_flit[114], out, east, M4, 305.2200, 21.9960, 946
   tx3_flit[113], out, east, M6, 305.2200, 21.7760, 947
   tx3_flit[112], out, east, M4, 305.2200, 21.6120, 948
   tx3_flit[111], out, east, M6, 305.2200, 21.3920, 949
   tx3_flit[110], out, east, M4, 305.2200, 21.2280, 950
   tx3_flit[109], out, east, M6, 305.2200, 21.0080, 951
   tx3_flit[108], out, east, M4, 305.2200, 20.8440, 952
   tx3_flit[107], out, east, M6, 305.2200, 20.6240, 953
   tx3_flit[106], out, east, M4, 305.2200, 20.4600, 954
   tx3_flit[105], out, east, M6, 305.2200, 20.2400, 955
   tx3_flit[104], out, east, M4, 305.2200, 20.0760, 956
   tx3_flit[103], out, east, M6, 305.2200, 19.8560, 957
   tx3_flit[102], out, east, M4, 305.2200, 19.6920, 958
   tx3_flit[101], out, east, M6, 305.2200, 19.4720, 959
   tx3_flit[100], out, east, M4, 305.2200, 19.3080, 960
   tx3_flit[99], out, east, M6, 305.2200, 19.0880, 961
   tx3_flit[98], out, east, M4, 305.2200, 18.9240, 962
   tx3_flit[97], out, east, M6, 305.2200, 18.7040, 963
   tx3_flit[96], out, east, M4, 305.2200, 18.5400, 964
   tx3_flit[95], out, east, M6, 305.2200, 18.3200, 965
   tx3_flit[94], out, east, M4, 305.2200, 18.1560, 966
   tx3_flit[93], out, east, M6, 305.2200, 17.9360, 967
   tx3_flit[92], out, east, M4, 305.2200, 17.7720, 968
   tx3_flit[91], out, east, M6, 305.2200, 17.5520, 969
   tx3_flit[90], out, east, M4, 305.2200, 17.3880, 970
   tx3_flit[89], out, east, M6, 305.2200, 17.1680, 971
   tx3_flit[88], out, east, M4, 305.2200, 17.0040, 972
   tx3_flit[87], out, east, M6, 305.2200, 16.7840, 973
   tx3_flit[86], out, east, M4, 305.2200, 16.6200, 974
   tx3_flit[85], out, east, M6, 305.2200, 16.4000, 975
   tx3_flit[84], out, east, M4, 305.2200, 16.2360, 976
   tx3_flit[83], out, east, M6, 305.2200, 16.0160, 977
   tx3_flit[82], out, east, M4, 305.2200, 15.8520, 978
   tx3_flit[81], out, east, M6, 305.2200, 15.6320, 979
   tx3_flit[80], out, east, M4, 305.2200, 15.4680, 980
   tx3_flit[79], out, east, M6, 305.2200, 15.2480, 981
   tx3_flit[78], out, east, M4, 305.2200, 15.0840, 982
   tx3_flit[77], out, east, M6, 305.2200, 14.8640, 983
   tx3_flit[76], out, east, M4, 305.2200, 14.7000, 984
   tx3_flit[75], out, east, M6, 305.2200, 14.4800, 985
   tx3_flit[74], out, east, M4, 305.2200, 14.3160, 986
   tx3_flit[73], out, east, M6, 305.2200, 14.0960, 987
   tx3_flit[72], out, east, M4, 305.2200, 13.9320, 988
   tx3_flit[71], out, east, M6, 305.2200, 13.7120, 989
   tx3_flit[70], out, east, M4, 305.2200, 13.5480, 990
   tx3_flit[69], out, east, M6, 305.2200, 13.3280, 991
   tx3_flit[68], out, east, M4, 305.2200, 13.1640, 992
   tx3_flit[67], out, east, M6, 305.2200, 12.9440, 993
   tx3_flit[66], out, east, M4, 305.2200, 12.7800, 994
   tx3_flit[65], out, east, M6, 305.2200, 12.5600, 995
   tx3_flit[64], out, east, M4, 305.2200, 12.3960, 996
   tx3_flit[63], out, east, M6, 305.2200, 12.1760, 997
   tx3_flit[62], out, east, M4, 305.2200, 12.0120, 998
   tx3_flit[61], out, east, M6, 305.2200, 11.7920, 999
   tx3_flit[60], out, east, M4, 305.2200, 11.6280, 1000
   tx3_flit[59], out, east, M6, 305.2200, 11.4080, 1001
   tx3_flit[58], out, east, M4, 305.2200, 11.2440, 1002
   tx3_flit[57], out, east, M6, 305.2200, 11.0240, 1003
   tx3_flit[56], out, east, M4, 305.2200, 10.8600, 1004
   tx3_flit[55], out, east, M6, 305.2200, 10.6400, 1005
   tx3_flit[54], out, east, M4, 305.2200, 10.4760, 1006
   tx3_flit[53], out, east, M6, 305.2200, 10.2560, 1007
   tx3_flit[52], out, east, M4, 305.2200, 10.0920, 1008
   tx3_flit[51], out, east, M6, 305.2200, 9.8720, 1009
   tx3_flit[50], out, east, M4, 305.2200, 9.7080, 1010
   tx3_flit[49], out, east, M6, 305.2200, 9.4880, 1011
   tx3_flit[48], out, east, M4, 305.2200, 9.3240, 1012
   tx3_flit[47], out, east, M6, 305.2200, 9.1040, 1013
   tx3_flit[46], out, east, M4, 305.2200, 8.9400, 1014
   tx3_flit[45], out, east, M6, 305.2200, 8.7200, 1015
   tx3_flit[44], out, east, M4, 305.2200, 8.5560, 1016
   tx3_flit[43], out, east, M6, 305.2200, 8.3360, 1017
   tx3_flit[42], out, east, M4, 305.2200, 8.1720, 1018
   tx3_flit[41], out, east, M6, 305.2200, 7.9520, 1019
   tx3_flit[40], out, east, M4, 305.2200, 7.7880, 1020
   tx3_flit[39], out, east, M6, 305.2200, 7.5680, 1021
   tx3_flit[38], out, east, M4, 305.2200, 7.4040, 1022
   tx3_flit[37], out, east, M6, 305.2200, 7.1840, 1023
   tx3_flit[36], out, east, M4, 305.2200, 7.0200, 1024
   tx3_flit[35], out, east, M6, 305.2200, 6.8000, 1025
   tx3_flit[34], out, east, M4, 305.2200, 6.6360, 1026
   tx3_flit[33], out, east, M6, 305.2200, 6.4160, 1027
   tx3_flit[32], out, east, M4, 305.2200, 6.2520, 1028
   tx3_flit[31], out, east, M6, 305.2200, 6.0320, 1029
   tx3_flit[30], out, east, M4, 305.2200, 5.8680, 1030
   tx3_flit[29], out, east, M6, 305.2200, 5.6480, 1031
   tx3_flit[28], out, east, M4, 305.2200, 5.4840, 1032
   tx3_flit[27], out, east, M6, 305.2200, 5.2640, 1033
   tx3_flit[26], out, east, M4, 305.2200, 5.1000, 1034
   tx3_flit[25], out, east, M6, 305.2200, 4.8800, 1035
   tx3_flit[24], out, east, M4, 305.2200, 4.7160, 1036
   tx3_flit[23], out, east, M6, 305.2200, 4.4960, 1037
   tx3_flit[22], out, east, M4, 305.2200, 4.3320, 1038
   tx3_flit[21], out, east, M6, 305.2200, 4.1120, 1039
   tx3_flit[20], out, east, M4, 305.2200, 3.9480, 1040
   tx3_flit[19], out, east, M6, 305.2200, 3.7280, 1041
   tx3_flit[18], out, east, M4, 305.2200, 3.5640, 1042
   tx3_flit[17], out, east, M6, 305.2200, 3.3440, 1043
   tx3_flit[16], out, east, M4, 305.2200, 3.1800, 1044
   tx3_flit[15], out, east, M6, 305.2200, 2.9600, 1045
   tx3_flit[14], out, east, M4, 305.2200, 2.7960, 1046
   tx3_flit[13], out, east, M6, 305.2200, 2.5760, 1047
   tx3_flit[12], out, east, M4, 305.2200, 2.4120, 1048
   tx3_flit[11], out, east, M6, 305.2200, 2.1920, 1049
   tx3_flit[10], out, east, M4, 305.2200, 2.0280, 1050
   tx3_flit[9], out, east, M6, 305.2200, 1.8080, 1051
   tx3_flit[8], out, east, M4, 305.2200, 1.6440, 1052
   tx3_flit[7], out, east, M6, 305.2200, 1.4240, 1053
   tx3_flit[6], out, east, M4, 305.2200, 1.2600, 1054
   tx3_flit[5], out, east, M6, 305.2200, 1.0400, 1055
   tx3_flit[4], out, east, M4, 305.2200, 0.8760, 1056
   tx3_flit[3], out, east, M6, 305.2200, 0.6560, 1057
   tx3_flit[2], out, east, M4, 305.2200, 0.4920, 1058
   tx3_flit[1], out, east, M6, 305.2200, 0.3360, 1059
   tx3_flit[0], out, east, M4, 305.2200, 0.2040, 1060
   scan_in[0], in, south, M5, 9.4200, 0.1500, 1
   scan_out[0], out, south, M7, 9.6800, 0.1500, 2
   scan_in[1], in, south, M5, 28.4760, 0.1500, 3
   scan_out[1], out, south, M7, 28.7520, 0.1500, 4
   scan_in[2], in, south, M5, 47.5800, 0.1500, 5
   scan_out[2], out, south, M7, 47.8880, 0.1500, 6
   scan_in[3], in, south, M5, 66.6360, 0.1500, 7
   scan_out[3], out, south, M7, 66.9600, 0.1500, 8
   scan_in[4], in, south, M5, 85.7400, 0.1500, 9
   scan_out[4], out, south, M7, 86.0320, 0.1500, 10
   scan_in[5], in, south, M5, 104.8440, 0.1500, 11
   scan_out[5], out, south, M7, 105.1040, 0.1500, 12
   scan_in[6], in, south, M5, 123.9000, 0.1500, 13
   scan_out[6], out, south, M7, 124.1760, 0.1500, 14
   axi_awaddr[11], in, south, M5, 140.7960, 0.1500, 15
   axi_awaddr[10], in, south, M7, 141.0080, 0.1500, 16
   axi_awaddr[9], in, south, M5, 141.2280, 0.1500, 17
   axi_awaddr[8], in, south, M7, 141.4560, 0.1500, 18
   axi_awaddr[7], in, south, M5, 141.6600, 0.1500, 19
   axi_awaddr[6], in, south, M7, 141.9040, 0.1500, 20
   axi_awaddr[5], in, south, M5, 142.0920, 0.1500, 21
   axi_awaddr[4], in, south, M7, 142.2880, 0.1500, 22
   axi_awaddr[3], in, south, M5, 142.5240, 0.1500, 23
   axi_awaddr[2], in, south, M7, 142.7360, 0.1500, 24
   axi_awaddr[1], in, south, M5, 142.9560, 0.1500, 25
   scan_in[7], in, south, M7, 143.1200, 0.1500, 26
   axi_awaddr[0], in, south, M5, 143.2440, 0.1500, 27
   scan_out[7], out, south, M7, 143.3760, 0.1500, 28
   axi_awready, out, south, M5, 143.5320, 0.1500, 29
   axi_awvalid, in, south, M7, 143.6960, 0.1500, 30
   axi_wdata[31], in, south, M5, 143.8200, 0.1500, 31
   axi_wdata[30], in, south, M7, 144.0160, 0.1500, 32
   axi_wdata[29], in, south, M5, 144.2520, 0.1500, 33
   axi_wdata[28], in, south, M7, 144.4640, 0.1500, 34
   axi_wdata[27], in, south, M5, 144.6840, 0.1500, 35
   axi_wdata[26], in, south, M7, 144.9120, 0.1500, 36
   axi_wdata[25], in, south, M5, 145.1160, 0.1500, 37
   axi_wdata[24], in, south, M7, 145.3600, 0.1500, 38
   axi_wdata[23], in, south, M5, 145.5480, 0.1500, 39
   axi_wdata[22], in, south, M7, 145.7440, 0.1500, 40
   axi_wdata[21], in, south, M5, 145.9800, 0.1500, 41
   axi_wdata[20], in, south, M7, 146.1920, 0.1500, 42
   axi_wdata[19], in, south, M5, 146.4120, 0.1500, 43
   axi_wdata[18], in, south, M7, 146.6400, 0.1500, 44
   axi_wdata[17], in, south, M5, 146.8440, 0.1500, 45
   axi_wdata[16], in, south, M7, 147.0880, 0.1500, 46
   axi_wdata[15], in, south, M5, 147.2760, 0.1500, 47
   axi_wdata[14], in, south, M7, 147.4720, 0.1500, 48
   axi_wdata[13], in, south, M5, 147.7080, 0.1500, 49
   axi_wdata[12], in, south, M7, 147.9200, 0.1500, 50
   axi_wdata[11], in, south, M5, 148.1400, 0.1500, 51
   axi_wdata[10], in, south, M7, 148.3680, 0.1500, 52
   axi_wdata[9], in, south, M5, 148.5720, 0.1500, 53
   axi_wdata[8], in, south, M7, 148.8160, 0.1500, 54
   axi_wdata[7], in, south, M5, 149.0040, 0.1500, 55
   axi_wdata[6], in, south, M7, 149.2000, 0.1500, 56
   axi_wdata[5], in, south, M5, 149.4360, 0.1500, 57
   axi_wdata[4], in, south, M7, 149.6480, 0.1500, 58
   axi_wdata[3], in, south, M5, 149.8680, 0.1500, 59
   axi_wdata[2], in, south, M7, 150.0960, 0.1500, 60
   axi_wdata[1], in, south, M5, 150.3000, 0.1500, 61
   axi_wdata[0], in, south, M7, 150.5440, 0.1500, 62
   axi_wready, out, south, M5, 150.7320, 0.1500, 63
   axi_wstrb[3], in, south, M7, 150.9280, 0.1500, 64
   axi_wstrb[2], in, south, M5, 151.1640, 0.1500, 65
   axi_wstrb[1], in, south, M7, 151.3760, 0.1500, 66
   axi_wstrb[0], in, south, M5, 151.5960, 0.1500, 67
   axi_wvalid, in, south, M7, 151.8240, 0.1500, 68
   axi_bready, in, south, M5, 152.0280, 0.1500, 69
   axi_bresp[1], out, south, M7, 152.2720, 0.1500, 70
   axi_bresp[0], out, south, M5, 152.4600, 0.1500, 71
   axi_bvalid, out, south, M7, 152.6560, 0.1500, 72
   axi_rst_n, in, south, M5, 152.8920, 0.1500, 73
   clk_div_en, in, south, M7, 153.1040, 0.1500, 74
   rst_n, in, south, M5, 153.3240, 0.1500, 75
   clk, in, south, M7, 153.5520, 0.1500, 76
   scan_en, in, south, M5, 153.7560, 0.1500, 77
   axi_araddr[11], in, south, M7, 154.0000, 0.1500, 78
   axi_araddr[10], in, south, M5, 154.1880, 0.1500, 79
   axi_araddr[9], in, south, M7, 154.3840, 0.1500, 80
   axi_araddr[8], in, south, M5, 154.6200, 0.1500, 81
   axi_araddr[7], in, south, M7, 154.8320, 0.1500, 82
   axi_araddr[6], in, south, M5, 155.0520, 0.1500, 83
   axi_araddr[5], in, south, M7, 155.2800, 0.1500, 84
   axi_araddr[4], in, south, M5, 155.4840, 0.1500, 85
   axi_araddr[3], in, south, M7, 155.7280, 0.1500, 86
   axi_araddr[2], in, south, M5, 155.9160, 0.1500, 87
   axi_araddr[1], in, south, M7, 156.1120, 0.1500, 88
   axi_araddr[0], in, south, M5, 156.3480, 0.1500, 89
   axi_arready, out, south, M7, 156.5600, 0.1500, 90
   axi_arvalid, in, south, M5, 156.7800, 0.1500, 91
   axi_rdata[31], out, south, M7, 157.0080, 0.1500, 92
   axi_rdata[30], out, south, M5, 157.2120, 0.1500, 93
   axi_rdata[29], out, south, M7, 157.4560, 0.1500, 94
   axi_rdata[28], out, south, M5, 157.6440, 0.1500, 95
   axi_rdata[27], out, south, M7, 157.8400, 0.1500, 96
   axi_rdata[26], out, south, M5, 158.0760, 0.1500, 97
   axi_rdata[25], out, south, M7, 158.2880, 0.1500, 98
   axi_rdata[24], out, south, M5, 158.5080, 0.1500, 99
   axi_rdata[23], out, south, M7, 158.7360, 0.1500, 100
   axi_rdata[22], out, south, M5, 158.9400, 0.1500, 101
   axi_rdata[21], out, south, M7, 159.1840, 0.1500, 102
   axi_rdata[20], out, south, M5, 159.3720, 0.1500, 103
   axi_rdata[19], out, south, M7, 159.5680, 0.1500, 104
   axi_rdata[18], out, south, M5, 159.8040, 0.1500, 105
   axi_rdata[17], out, south, M7, 160.0160, 0.1500, 106
   axi_rdata[16], out, south, M5, 160.2360, 0.1500, 107
   axi_rdata[15], out, south, M7, 160.4640, 0.1500, 108
   axi_rdata[14], out, south, M5, 160.6680, 0.1500, 109
   axi_rdata[13], out, south, M7, 160.9120, 0.1500, 110
   axi_rdata[12], out, south, M5, 161.1000, 0.1500, 111
   axi_rdata[11], out, south, M7, 161.2960, 0.1500, 112
   axi_rdata[10], out, south, M5, 161.5320, 0.1500, 113
   axi_rdata[9], out, south, M7, 161.7440, 0.1500, 114
   axi_rdata[8], out, south, M5, 161.9640, 0.1500, 115
   scan_in[8], in, south, M7, 162.1280, 0.1500, 116
   axi_rdata[7], out, south, M5, 162.2520, 0.1500, 117
   scan_out[8], out, south, M7, 162.3840, 0.1500, 118
   axi_rdata[6], out, south, M5, 162.5400, 0.1500, 119
   axi_rdata[5], out, south, M7, 162.7040, 0.1500, 120
   axi_rdata[4], out, south, M5, 162.8280, 0.1500, 121
   axi_rdata[3], out, south, M7, 163.0240, 0.1500, 122
   axi_rdata[2], out, south, M5, 163.2600, 0.1500, 123
   axi_rdata[1], out, south, M7, 163.4720, 0.1500, 124
   axi_rdata[0], out, south, M5, 163.6920, 0.1500, 125
   axi_rready, in, south, M7, 163.9200, 0.1500, 126
   axi_rresp[1], out, south, M5, 164.1240, 0.1500, 127
   axi_rresp[0], out, south, M7, 164.3680, 0.1500, 128
   axi_rvalid, out, south, M5, 164.5560, 0.1500, 129
   scan_in[9], in, south, M7, 181.2000, 0.1500, 130
   scan_out[9], out, south, M5, 181.4520, 0.1500, 131
   scan_in[10], in, south, M7, 200.2720, 0.1500, 132
   scan_out[10], out, south, M5, 200.5560, 0.1500, 133
   scan_in[11], in, south, M7, 219.3440, 0.1500, 134
   scan_out[11], out, south, M5, 219.6120, 0.1500, 135
   scan_in[12], in, south, M7, 238.4160, 0.1500, 136
   scan_out[12], out, south, M5, 238.7160, 0.1500, 137
   scan_in[13], in, south, M7, 257.4880, 0.1500, 138
   scan_out[13], out, south, M5, 257.8200, 0.1500, 139
   scan_in[14], in, south, M7, 276.6240, 0.1500, 140
   scan_out[14], out, south, M5, 276.8760, 0.1500, 141
   scan_in[15], in, south, M7, 295.6960, 0.1500, 142
   scan_out[15], out, south, M5, 295.9800, 0.1500, 143
