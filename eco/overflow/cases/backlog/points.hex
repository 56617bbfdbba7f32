0955dfcc60509050c
03d11fc1a05b70096
19593fc03075c011f
0246bfc720451160b
18c18fc570658119a
0fa9bfc9204392057
0c12afc7a058f2212
00a6bfc9f04132757
059b1fcd507a82613
017d7fc2407ba267f
0bb0ffca4063c2045
062b7fcd206b9264f
02b5afc9d06022658
0c437fc83073f231d
06465fc0f07102349
06672fcca058a277f
08cddfc5b05112647
0e2aefcf605352647
02d15fca9041d2361
07c03fc2e071d2326
12501fcd20721272e
1dee6fcbd06c636a0
166a2fcde070d4664
1571cfc2a05b850b5
1069dfc1704cc60a6
15d9afcd605a07126
14f7bfc3e04fb87fc
1b1d4fc3e05219157
187c2fc610412a2dc
139c5fc960495b4dd
18433fc6e05f3c53d
13142fc1e06e3d787
13a1afcae078ae5dd
0a7ce7721e7a4973f
00305fc480553f2d9
03640fcc1051bf1b1
0bde8fc830690f3eb
02ec6fc5c0742f726
0ae53fc43054ff279
0c50afc1104d8f7bf
0e4c207228fcd73c1
0f181fc7e06b9f746
01f6afcc80579f7b3
04dabfc6d0489f56d
0bf38fc5d06d1f240
083fefc5b07d4f639
05604fcb7058bf6d1
0fc1cfcc40425f754
0c7e7fc2204e2f3c3
08926fc3906e1f7ec
0e56cfc2b0687f7c7
0cd16a26a044ff037
0fe56fc8004baf39f
00c43fc0a050ef43d
08072fcd2055af7ce
0bb04fc0006c4f440
07ea8fc7b07cdf372
0e1d5fc6c066bf63a
0a012fca00710f20d
081defc58074af40e
04428fc8b05faf48b
0e1f7fca206dff452
04779fc050570f5d5
06624fc0505e1f317
0f595fc85041df64d
09eb9fcb20713f27e
00a07fc45075df084
00c8efcdc04b0f51a
0eebffc8407faf380
0ba3cfcf00489f140
0afe9fcfe0789f3e1
0bea6fc3005aaf0a5
0acf8fcf1043ef20f
0b54a7d57acfb37ba
015fafcf30799f71e
03563fcf10679f013
09a21fc3704a1f324
00664fcbf04fff43b
024bafc530573f2f3
056c0fc340680f654
06410fc1705a0f1ca
00d1afcd106c6f146
0c530fc740537f4c4
0bbeefcc3040af6b4
06a78fcea0650f20c
08e7bfc93061ef4e7
0388cfc5f055af193
02c17fccf0798f523
005e3fc6c06a1f15e
0c056fcd10730f6b5
0205cf7ba9304470b
072a5fc9904b1f33f
096f7fc5e0436f488
02739fce6071ff172
0c800fc0207caf375
0a287fcb00590f7cd
03942fc3804d8f1cc
0d6a5fc940423f075
0050efc7305f4f787
06caafc2e0720f714
065aefc1707f5f3d6
033f8fcdf055af791
0f31bfcf205e1f338
064ecfce905c7f2ea
06a24989bf95f060c
0e57364b02f210f65
0a72ffc2c04eaf52a
02b71fc95046ff760
0f46bfc1607caf347
0b40cfca50737f34f
0a107fc7e07aef5d2
0ebcdfcc4047bf608
09be61017bf4e31e7
0004cfc1106a8f443
0c6f4fc7d043cf11b
0cd02fceb077ff421
0c85cfc7d0528f4d3
0a610fcda059ff128
0fa2953648b6b8d76
07f6bfc86049af195
0e49efc7d0575f722
0bc41fc970662f1c7
0e248fc4905def73e
08681fc2f06a0f365
07901fc0607c4f376
00c1efcae07a5f38a
09a72fc6b072ff193
02457fcb704c4f037
0bb9909c94142fff7
04f9efcab042ff368
07b8c7ee1cb97080e
08ca96532cbbc19f4
0fc68fc1107f2f329
0046afc1a076df4cf
0e66ffcc0059af5e7
0c575fc1707f3f317
09216fcb90592f78d
02b85fc4a0564f5d9
0f1d6fce80726f1b2
09b0d50847b94e9ad
079d4fc4c04b3f638
05b62fc6a0733f18a
0d6aafc620705f1b1
0636cfc8f07a7f66b
03c77fc5f0780f705
05b20fce4054df766
0bbecfc050790f10a
09dfffcc40443f122
0c9affc4a05a4f1fd
09de5fcb40494f3c0
0819dfc90051af77a
02967fccb0499f509
087c4fcc706a1f42b
073dff7555c1adbb8
05efdfcd80621f1df
0be9dfc2b069df5f1
02638fc820600f4d0
09c3afcbf0750f68c
05b85fc060466f05a
02228fc5e066ef6b4
07326b51c3e5bcd2f
0c8aadf0c250aa361
02a3ffc1f0438f459
00e28fc0f0457f0e7
09b84fc6c0434f1a4
0e3fefc830566f690
0a7bdfcc5043bf7ef
0e455fc8704c4f3bb
0eda4fc920461f46f
0bed7fc0f04a1f32b
09954fc3806d8f7d3
0f46ffc410540f2f8
00608fcc90595f493
00a07fc2106d2f7d8
097dbfca40585f791
01c34fccd049ff31b
0c0cfe93ed903f302
0514bfc2d07ccf4a1
0c2b7fca30424f441
0846ffc8107f4f507
06f2bfc1207cbf5b7
0fac0c31e49d033b8
0b17d187f7da65909
036d0fcb207d4f2c2
0fdc9fc5f07caf39c
0e3e4fcb906b3f198
0e66dfcb00426f6b4
09459fc620710f2f5
0c5b0fcbc07bbf22b
04d44fcac051ef3f6
0533cfc6a052cf253
0fb26fc5804d9f41a
01b32fcd10577f7cc
06603fc62063bf1e3
09a41fc8905c2f6f6
02eadfcce05ddf06b
0c83efcba074cf742
0db9ffcc1063af2fb
04009fc0606bef2e3
079b7fcad05baf299
08364fccb069af5f4
00f66fc1806e3f1c0
0b2a06ba8ea596b28
0cdfefc6e04f3f44d
0a478fc4c0588f721
08cc2fcb2053bf3e9
06dfbfc7006f0f7c4
07a52fc93041ff7db
0d315fc4306f1f14d
012f3fcad0501f503
0c858fc5c04d7f43b
07e32fc33070bf72a
0d33bfc3a07a1f11e
024e7fc5d057df28e
0b277fc5407d4f381
0a32efca407b5f4ed
0c17cfc1e040cf054
0a8dcfcc605abf0a0
08d40fc9b05abf7ef
07ed35aec4afa4a05
05131fc7506cff47e
04c66fc0304b3f266
080c9fca305bcf7b0
0c3a0fc3d0505f636
0eeeafc2606f5f789
0086bfc8b0526f5c2
0b293fcfa044ff68a
069c5fc1e0493f763
00201fc7b07c1f126
04604fc7e0490f19f
0c2bafc4907aef38c
0757fb5908eb7a0ed
0a6e2fc000447f402
00f9bfc9f0715f14f
0a5f4fc5707cef725
045f1fc3c0731f77a
026d4fc80066af50f
0c59afc780771f4e0
0286cfc110661f752
08858fc5f0663f0a5
03361cc217c198dbd
041edfc0d067bf3e5
0653bfce4072df016
01731fced0698f433
084c7fcd9056df7dc
076a1fcf7044df3df
00818fc0106a3f258
0186dfc510561f2b6
01560fc0b0619f256
0b4de5ea08eb008e9
03b90fc340720f117
0b8fdfcef056ff628
08de7fca305adf7c1
0c151fce9060cf08e
0964cbf8bad4832ee
05f1ffcb807e0f1df
0e9b7fc7d0781f2a4
09eeffca4059cf7a8
0f873fc240782f262
0bc38fc3507d2f3dd
025e38da9738db6b6
04506fcc9061ff269
07451fc4606bef4c2
0411efc12053df1b6
04a63fc86075ef5bd
081cefc9c0442f2a4
00a6ffc170797f249
02cb6fc4e0617f323
0342cfc1107fff316
0b110fc600719f1ce
00317fcbf0464f6d5
02909fc970517f7bf
03eb6fcf606cff012
08372fc1f070df54a
03e052266898ecdf3
0d18efc500567f39a
03d85fc7d04c2f042
0771ffc3106c5f1ad
0978afc2804f3f41f
0f22afc79073bf1a5
06656fc170746f665
08fd8fcd904a9f56f
0efaef53625898472
06e53fca40417f69b
065f8fcba0591f7b9
08aa0fc110462f708
0f33cfc9b04c1f09f
02aa558f94e2f1cf0
01f70fcc9057bf795
08bbdfc85075ff4c6
08ce4fcdd05eef733
03038fc9507dff787
08e52fc0f0714f65a
08d28fc610647f44b
00fa870a25916df0b
0ab56fc3a06d3f739
0de69fc280622f379
0fef6fc39073ff71e
0b949fc3d0639f6e1
07161fcdf0700f5d2
0ebd2fcc5051df4e0
0410cfc610681f3ed
05b76fc980677f7ef
002f273fc59e2ad1d
030e1fcc904f3f3df
0515cfcea070bf7d7
0efd2fc550665f11c
00f2efc9a0558f6b5
0b54efc0006c1f1e9
02c32fcc10641f019
08428fc69050ff469
077d2fc3f0415f193
02b46fcb6041ef0a4
0f2e7dbfc1975a0f2
0e338fce30582f5e2
0280bfc0e079ff0bd
0409afc1a06a6f2f4
0664ffc7a049cf7e3
0615bfc6a0416f796
08855fcc7056ef7e5
03e8dfc360736f51f
0aa47fca20677f73c
021b43de627e8ce0c
020c9d5c38b7c4508
067b8fc4d05edf75e
021acfcfc065df334
0df20fcad07b3f43f
06303fcd30612f107
0e98ffca405cdf2b0
02049fc2e058bf4cf
046effca8067bf667
0b4a8fcc104b4f559
1451dfcb20717f399
fffffffffffffffff
