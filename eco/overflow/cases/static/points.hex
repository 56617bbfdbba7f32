032b80c699429cb1e
0a50407d49515cb26
0ffad367a98afcb2b
0face3a4499d5cb22
072e3ded7ab939a6a
015f03f829432cb31
00504e7ed97e1cb25
084ed0cf598d8cb29
0247d51bb99decb33
0e9f847a297c2cb37
0d3ef277a9761cb31
0b7aed60199eccb18
0ce6c02e493a9cb36
0f65c4e4993fecb36
0aba0e39f9a09cb29
0767aa5440b961afd
0d6e8fae7930ecb1c
0c77ae0869a95cb34
0f05ceb929ac2cb29
046474699dbab809d
09ad02a6799facb32
0fef32415956dcb1b
08c662611998dcb24
0855934c89685cb2e
039cbfed8950bcb23
0cec9f29299a2cb21
0ffd83f2397e7cb25
0b02a27329694cb21
00fc2e18793efcb30
0398a2455996dcb1d
0e42be44c9778cb27
0b5a60007946ccb1e
0864102d696accb34
0f239d62a9442cb2d
0020736e0983dcb2e
0213a4b2992fbcb37
08490402698c7cb1c
0c23113789731cb36
06497d7489483cb22
06a5632c2965acb36
04ec72296979ecb21
06961d8a295fbcb36
0fee23e1398e1cb1c
0961ce3bc9706cb31
05659e9559484cb20
020a0e9a29a14cb28
025bbfe4b9497cb35
0fe7a135f93f4cb28
09fefdeb5937ecb2d
004c9ff5c955dcb2f
08dad467f9468cb21
05470e7db9a97cb1d
0fca91a689770cb2f
0db031cae9a6ecb18
0450eeb50978ccb24
02f93fdd995fccb2e
0bba7465996c0cb37
09ee495a40df06e10
0a97b3439969dcb2f
0fe182e499752cb29
0aa14144195b6cb32
043af3811967ccb2f
0b4971f549748cb1d
04fe41aa494d7cb1d
0c83817539646cb1e
0416613689483cb18
006daf594970ccb1c
09df64cc099d8cb2d
05a96098c94c9cb22
0fb650a3a964dcb28
0e8ff2a8493e4cb1f
04a4e282b98cecb2a
06d93ee24968ecb37
0db03f1f39853cb35
05cff3da89a6bcb1c
099963f699877cb1d
0c8d42adf9625cb1a
0c9d942399891cb19
01aa5e1a195eccb18
024ff4e649819cb36
05b381fc89629cb1e
0663318cc9873cb20
09bacd6389979cb1a
0c43550869494cb25
00199273996b0cb18
037e1830e67ae1ae8
09babe6d59a90cb33
008a8ef3d97b1cb25
00cc11e099653cb24
068872de198d3cb2d
0102602a89711cb21
04e8be92c9768cb25
07d0a8fded630dd63
0c7cbfb1097e5cb2f
04e3ee26c9803cb29
050caedb895ebcb25
0f386d9f09914cb32
0495a3ddb9892cb1d
0141de42c95d8cb26
0c2842b4998cccb1b
08fcede9b9657cb37
0829de5d793c9cb27
0ad7fe8fd9495cb22
00164238892f0cb26
07903028a948dcb35
08ff0ffac96c5cb2f
0aebdf1459a4bcb28
045a190e890fd4bbd
066460c2d9742cb1f
0cfdf2fb19a02cb2c
003d8d7729882cb26
0fb0338979305cb2c
0379635c4989dcb1c
0a88c3e0897ebcb18
0900d3b4e96d4cb2e
03600d7269aafcb2b
058d228d89302cb21
06d9411159483cb2d
042e02fb695e8cb1a
07013dc9292e8cb22
03f381a579531cb1b
0f91de15895a2cb28
03e46272898f7cb36
006f6516edeccb932
0bcd74c809582cb2c
095f601ce9612cb20
0c2d813749659cb1f
06b112a5d935ccb2d
01e00f4309adccb18
03fa212359596cb1c
0c182cf3798061804
0afa2ed0c946acb2f
0e8be3aa198dfcb1c
08c56e3ba9853cb26
0d29e2e82947fcb1e
073a64adc218e8938
0ef2305fc9312cb22
03d8beb619978cb33
062bf26359644cb2f
06b541808956acb2b
07a3918d799adcb18
02e6cbedcd5ae07e8
0ebed49199897cb33
0fca652329508cb1e
0e532452696a3cb28
0b8f1fa714fda67f5
0e599eafe97e4cb24
0d16dd3fe967bcb36
0783c10a296dbcb28
07bef28ea99adcb1a
0f996f1119790cb25
05fecdd499756cb27
010ab44b5977bcb26
00daf4b6f988dcb30
08089dbba99d6cb18
03a9d184d9368cb2d
042ad06949a59cb18
0380617359664cb1f
0c89333ce9482cb26
00e9a35c698e2cb1c
0e4fa17209628cb1c
0c6c4189694a0cb2f
02e7eef099765cb25
00fd7e0f5996acb27
0b62b50d69abbcb21
0f13c4dd89439cb1f
0f2b60d3e998acb37
0c279e6b29a74cb30
0d2a3daed9632cb36
059f43d9e9332cb2c
037b407049779cb1d
0db7302f595ebcb32
0102a149a9a3ecb2a
0d68202fb93c8cb34
0164fe594960fcb27
0e231fe879601cb34
0ef3444019582cb1e
0d02a2dac9a43cb1c
04ba8ecab98b2cb21
03a9ff06e99c1cb1d
096aa3ee59610cb1e
051bee0b69974cb18
000b1fbeb947fcb1c
0972b546031a687e0
029bbd9099be4ad55
0e06710f796e5cb1a
0bb702b129404cb26
0a7922d55963ecb1b
0cfd63e0d2f85cf9c
0115b38b194a9cb27
027d312329734cb29
029ba3106935fcb20
0cfb40d479a4acb32
0697e2a6899fdcb19
090cd2d419779cb2e
0b6c82e8093bfcb1e
0d30b1b1e9623cb1f
0c4c9db50d2d62ba9
0d1542570961fcb20
0dae6079192fecb31
0e96134f093cdcb1f
0450eed329917cb25
0d491fb9f99d2cb2f
08df2e7e29a2acb35
0776fe4be97cecb25
0f44d45e194efcb37
05c0c1c4d9330cb34
0716129fc99b3cb1c
00355277c98c3cb1c
0400d26719853cb2d
06c3c354a989acb1c
01155d76d9a18cb2d
09eef052e9595cb19
0b8af46cf9626cb27
0388b358495c6cb29
0a17114fe9366cb21
03f2b176c9a76cb2a
0e56fdaa295c0cb28
03d1d11c992f3cb1b
02e8f0ad694efcb26
07b711a229609cb1f
01b6626fb974dcb20
05024f1a49631cb1e
0a5a5281a980ccb21
07ebad646977fcb23
043c7e87d99ebcb28
0807eee4a951acb29
0a602453295f3cb21
05509ecd2977bcb25
01e50ec7fbfe1b9b5
0e605041e97b3cb2f
08f85500599c6cb2f
01d3b47ab9483cb2e
0a9305209b3554ad3
04b9a168195e7cb1f
0cf09357e9306cb26
09ab1f96999e2cb28
01e9e3c1c94aacb1f
0ee00258396adcb2e
046513a7e9671cb21
03266250699c5cb2b
04542f0d49a33cb28
0d9fef99d9382cb1c
0e2d31a3f984dcb26
0180544259865cb21
03f1c399149a98873
0b559400e9512cb28
09c1a0bc19766cb30
0967631eb9638cb1a
02b31ff189879cb27
0a4cef92a9ad9cb25
077052a379627cb34
093ab3c8792f0cb30
0331e02f39591cb2c
01197453399f1cb2d
0a84e3d52972ccb27
0dddfefbc96eccb1c
01d80ef6e94d5cb20
0f6e2f8fe99cccb1f
086ef414298eacb30
0950026339873cb37
04415db7d961acb37
0f51ce8ba9a45cb2a
043e4054b985bcb27
0e41361c930066aec
0fd9cebb79a32cb29
0ef9b39f0968ccb2f
02b52d41194fccb21
0483927bf998ecb1c
02243f90299a0cb1f
09c4a50169786cb18
004b4259e9957cb35
007753944996ccb32
0adfc28fd996fcb1d
0d16c499098e0cb34
0735df1879377cb1e
06282aa7ec84cb6e1
0b7dbfb5e9754cb1b
0eedde93199e7cb1e
0142a4ecb9a35cb30
092bae65397cfcb1d
05ca1ed259852cb1a
0a598274c95eacb1b
0d6dde0c19532cb24
0756451309993cb21
06c8d2f8195d7cb31
0b198efda978acb24
05ce91e389ac3cb29
0a8690dcb94c5cb1e
0a83ef0879934cb32
093e98ef2e9379cb2
06efee77e9a03cb29
0e7fdc1ecdedbbf78
01cf01d509766cb2c
0310122369924cb27
0224ad48c99d6cb30
0582f12af9543cb1d
0760e1e3894c4cb37
08375ece4980fcb30
0719ce1c9bba59e0c
0b214e85a9a98cb2b
0c6dbf6c199a9cb23
0ff6567e65af3b2f6
05f93fb5280dc4c96
0a6300ccc9650cb1c
06e78f1bf98d5cb21
0657e2fda9908cb33
0c07915c3963bcb1f
0085ef81a8e951809
0bb4504ca951ecb1e
02fe142499867cb1c
07e2b235211f00b5f
081dc9344a49c69b6
0210610429664cb18
0f4fbd3cf9628cb32
0a9dff23b99b1cb2c
0353adb8294f1cb1e
08fad1ed09609cb1f
08a66724c06ba4047
04ba9dee3941acb1e
048d7201c9a83cb35
03fab259b96b5cb1d
095c42be093edcb2d
0c7f80de49381cb36
098b9f55095dbcb32
0ffa54a019573cb37
0fd69259c9a00cb26
0577e7e42b4582c1f
07ef8bab67e45356f
0d4ff1406966acb36
0eb65f65d940fcb28
0bceed8df989acb27
044f6394e9878cb1c
0d816e302977acb25
09aa4d93092f2cb31
0146c278b9482cb2d
060f4190f999dcb2e
024b4d9ae9531cb2b
0031712fc984bcb32
0d2e83794952ccb21
058532c649a59cb1f
006f8e90599f2cb28
05fee1ba65b3292ff
0215f50e09ac7cb2a
03e4bf09297f0cb2b
0d263d46e9ad4cb26
04bc7306097e1cb2d
04df71ffc8a6fa750
06772f0859371cb1e
0e937453f93aacb24
006bd0eac96decb28
071fc30629669cb18
06e41db3595b5cb31
0fe6123f79632cb30
0d1f0f8cf9db7fed5
0a885dd1c95fbcb32
02f212892969dcb1f
073a43dc99340cb2f
00ae850189ac5cb35
0f2831c7392e6cb2e
01191fbe4962acb29
0d5523f84965bcb35
05b362963966bcb35
0e51dd3dc983fcb31
04005e2d49767cb25
0d8e9c2629f9ae024
07409ed76980bcb23
05848d7d094a2cb32
0e44f3cc29535cb20
03c914c5796dbcb22
01f1911b2987bcb1f
0b213037c97d6cb34
063dbf1dd94ffcb25
0d713d8e99418cb20
0361107fb9603cb34
0b0b23ff19664cb25
0e2eddc4b952bcb33
0e487abe1c236daaf
0190c3ee498eccb27
0eb8f31439367cb36
0531ef6409878cb20
08a3d41bb95b5cb26
0b8e345239423cb26
0a5f3159c9ab1cb25
087c648b1955ccb29
0063c3bd29533cb2d
0fa49e75297decb25
05c4515c6930bcb24
091fb06669307cb2e
0065af6429353cb25
0bf9d420e9a8fcb34
03931231096e6cb27
0e3beed419391cb1b
021eff0b2979bcb24
0f4ac372f9686cb2e
05cdf34e39533cb19
0099307cc945dcb26
07d38f704942ccb35
026e8018c9997cb37
04756440d6f5f49a2
084cc694d8531baa6
0c92e4a2b9368cb25
010d81673963fcb1e
09a5efa75989acb2a
0c5410d4d92f4cb27
08f26e9f69454cb1d
008dc3a3592e8cb1f
036e9d6e295fdcb2e
0629945429359cb20
02cc32bac99eccb33
0afafece7948dcb19
03b7d4120973bcb33
0ee59468c93e9cb35
0a78f02ed94fccb1b
0cad335ed978dcb23
0520fd79b9a92cb2d
0a419463995e6cb18
03d0cdb6a97e0cb27
01e0a0db497e2cb21
0032d3c8b9698cb2e
02a9f32729a8dcb2c
00f4012bc9addcb31
0fd0c370394f9cb18
03fdcd54d95cccb1d
0d814edd1956dcb2f
04914dc8796fbcb31
0acf5e4649a32cb28
0a989fbe5e242f671
0308346fb9446cb2a
0864b45ab9958cb21
0834cf9c4961dcb2d
028bbe4d097a4cb25
040d910929384cb22
0cf3f0855992acb18
024f7f872931ccb1f
0da1a2afc9658cb1a
0d2351d159762cb2c
031dc10dba204a3b1
0d11531b9989fcb34
0b7f6fdc49996cb22
038b81fe39507cb29
0eee9d72293a8cb2f
0d5fe014b9701cb35
0c147ee3f958acb34
01f29258398e2cb2e
0eaf7ff09932dcb2c
078310108931ecb28
0d94ce83e95eccb22
08075e53999bbcb33
0d7fcee5b9a63cb29
06cb14d17986ccb29
0469a2d6b99afcb1c
07a123135c1591fa2
057f5287e976ccb36
0d5121fd892efcb26
03ae60c4496e2cb2d
05e68e81c9847cb24
0cbf845519889cb35
050531bfa9638cb1f
0f87c163a98d1cb2c
03f68fdee9753cb37
0e7f7d5ec9919cb28
09468e56c9a22cb28
05722491395afcb28
0e0b116bc96becb36
0153945959711cb37
012629097bbeba123
0643133369979cb34
0ee05eafe9549cb1f
08eaadea09447cb21
0d3f93910969acb2e
0db0adc0b97aecb35
104eff8009a9dcb2a
0c3d512ae97f5cb32
0509df00d9549cb19
00dc833a794f3cb21
0a27df3d09643cb35
0c45bff539664cb2d
012c60d0b9720cb30
0f7ac191c986acb2e
0cfbe3e49952dcb1e
08d192a0b9790cb2b
06ba24fa19361cb37
07b99ee399ab5cb2c
0b0dff811991bcb1f
0757b13349620cb22
0f028d7ba9549cb2b
03288253f959fcb24
0e503f468943ccb33
036c3de9297f3cb1a
0e46febea6d7c195e
04c92271293e2cb2d
01465d67497a2cb32
0b3c7e76996c3cb28
0c5892d1092eccb2d
0b963ded897d3cb33
0cfa5ec9792f7cb1c
03bd618329657cb22
0116245029422cb18
034c41ab99a04cb2a
06c4f21709aaecb36
0c48a0387946ecb36
06fee21719606cb22
04dbc26839686cb2b
0f74f02509854cb29
031f747e9954dcb28
0434c4b4a952bcb29
0c210e3d994c7cb1f
0842c941b8cae80d8
090f2038a9a7dcb1d
0b0ba074a93e5cb30
08c1f50cd9976cb20
0834a2c57884812c3
0a457fad69711cb20
01f6222ae935ccb2a
0935b024efd5ca687
063ad482c94e9cb28
0b567d4599419cb2a
0a7382aaa9353cb30
0b654284a1038b74d
036a42f2b946fcb1a
0b5c615bd9861cb21
0c6cf977ea2c51b0e
05ca8daa2977dcb33
019dc034197cdcb2c
0f45d3ee2988bcb2d
094411756976ecb21
04c3debf99a74cb35
0e51442a0941dcb1d
0de6435599813cb2e
04f08208e94c4cb1b
0d358e26b9545cb20
04ab648f4938ccb1c
0934f39659672cb2f
0631c2f0899f3cb24
0ce2feadd3f2f5f51
0cfd504e192eccb2b
09bb3181b961bcb23
06e9ae2159374cb25
02f5f07849599cb19
0694fd83499b8cb30
0d105479097bfcb2c
0404d70d0832b056d
09c2b1d829acdcb19
09da1519194dbcb28
0b8df43e798a8cb19
096dd467a9516cb29
0a1c22a059788cb1f
09b9c45399537cb28
0b42efa3197cecb1e
085fe02449863cb27
0b83af0f5934acb19
0924a074e9adfcb32
0fd38d26c98fccb20
03f583c6498d1cb2d
01dd6fb2b977ecb21
0f8c7d3e597dccb32
0095f749890e235bd
07092f54699a9cb2d
030213d64959fcb32
0335733869877cb36
0d008dff39a4fcb26
036ab01b6989ccb20
08b3627fe9acecb18
04a89db1dc681f091
0ab324d7d9307cb2f
065cab43263fa0376
0c4824f199ad5cb33
0b0a8f42a96a3cb2a
09b02d8009974cb1d
0d35ed39d95c3cb1c
02c78d8969788cb32
07faf3b0aa4ce08f7
05fbd206a956ccb32
0216be6cf9a38cb22
03cdc03d96644a18a
0dfa5da2797d2cb32
0028c13ec9780cb18
0184335a499e7cb1c
0d72b088e9a99cb2c
0d4fb30a4955ccb1a
0b8fe4cbb933ccb31
09dfed7159855cb30
04cac03949544cb2e
05907e1d89856cb1b
03f1782e138f24191
016c138099728cb34
088a24b15942bcb2c
0faa54c5e93a5cb30
06bbb40939627cb34
073191cd3963bcb22
0e56ad4459340cb35
09a74ef639645cb33
0b5d33a549887cb2d
02906d67d97c9cb33
0b5cedead9a9acb34
09977edbf97b1cb29
0d57ce5b6971dcb30
08fcef2bfe5cfa836
0da9f0e35965fcb19
0f227d82497efcb1b
05bb1ebce92e5cb19
020f61d459483cb2a
0929c37b798cdcb34
0676bfdee98cccb29
017d0437499bfcb23
09343d6c59acbcb22
095ebdbd39791cb31
02422f9a898fecb33
029f1e1a99950cb26
007d12df49825cb25
0c86c0936993ecb2d
0adee5006952acb28
004e217e09a88cb31
05a8c9217def9dbf9
0f3d2d40b9586cb37
038f6ec5f9908cb23
016af41e798bccb2c
0545a2f859367cb25
08785d8729927cb31
08c1cdd40931dcb26
069b81779964fcb23
0fefbf55595e1cb30
02fe04938989acb25
0380ede7b97a6cb18
0239b15da98f0cb2f
09da93be693b8cb20
059121d2e9a65cb33
0ed5e2a099571cb30
0a44c1ff69938cb1d
0578a29909696cb26
02ce707ae9684cb36
0fb4351bb9564cb34
0f7073de498b6cb2d
079134c919537cb28
097059de9609548f0
0efbe0bc09879cb33
0c1d02b7e94cacb2b
0ee6b3a8f93dccb21
04a7efd45d26d5b95
04f2f4ba59629cb28
051faf82d95b3cb1f
07bc84333955acb29
0a89c6409bf6f60d5
0b65012699764cb1b
028a7f9f595c3cb2f
08ac2e1d09ae4cb28
065d6dd76980bcb2b
0f39f484b95fecb32
0017e1888942fcb20
0a9f219c19446cb2a
0ad761b83962dcb23
0d7b408449733cb30
0caba349c9367cb18
0ca1ee2149a90cb34
0bac74d3c982acb2f
0512f9829ac2230db
0c6b349c09a0ccb26
0493cf23695e6cb35
0f419244697d4cb35
02b8f3d70964bcb19
00e5146ad9555cb28
0c412fc4997c8cb2a
059f0c95ceb8ed067
0813535f5933acb1a
0e99b484795cccb1f
0b064efe794dccb1f
038ebe1e89899cb37
0e39b228498f4cb30
07478f2919949cb19
072dceabe9a75cb31
0ee2942639649cb22
027fbdff2019ffe06
06695df5d9848cb1b
053d8f9469846cb26
08a7ff01c97becb26
03575488d93d8cb1a
0f0f716ad9623cb23
0298c3fd89432cb24
035b71984962bcb23
044492399988fcb1c
0dc452088947ecb2b
01b633f70933ccb33
0392619679a65cb20
00c1502de950bcb34
07eb90b519a91cb31
058c43a47969acb23
083e902729381cb2d
0cbd215fd965acb1e
0f8fbf94f9731cb1a
04abe274d980ecb33
00d9d269598facb37
0ad0ef2ce939dcb21
0a17afc0694decb36
0cd4af7ea9a4dcb30
02c84fb9b9665cb20
01fde0642971bcb1b
0c479fde79813cb32
04a9f414a94d7cb2c
093ca2c0693d2cb25
0acf1de0e94cdcb23
0d4a04ba7996ecb19
07913defe959acb19
0f67b4ae59860cb1b
0d0ffd3469a78cb1a
0c3c91bf39783cb25
0f4533ae99775cb29
07259d98f9332cb26
0e371f679e7f8a32e
0eb136cbec5315127
014d7ea179957cb23
0a692380c933dcb2d
00840eb679a89cb28
063b237db93f9cb1c
00a06b5823b463e6b
06dee400a96d2cb37
0f2dff13996cecb1c
0792b26d4951bcb35
0c177e219959fcb35
0326826bf9473cb2e
00ba650bb9a92cb23
094813a7e96e4cb1e
0b3bb49349570cb27
03a570cb09706cb30
0555b01c49806cb26
0d0f4d9889519cb22
09a3031b095cbcb30
0927a11c09726cb1a
06d8310da9743cb1e
0009f0ad395b0cb37
0ecad43aa8505b91a
0432e461696f0cb19
0589e44639887cb2e
07ecbda8d999fcb20
079ef150c9946cb35
0b5cddf1f9ae3cb35
0fcaad9419451cb30
05d1b1a6699eecb2b
03bc30ef19a30cb1d
09c9df13f9511cb24
0e9e430ae930bcb31
0de0936cf9752cb1b
068254b88998fcb20
08d7b2eed99b1cb33
0e225cb0f4a85d81d
050d60917970dcb30
0068f7606abe24dad
0900348ae94bfcb2b
055d8d5a79a6ecb35
0272b34f294accb2b
0ca3326cd93d9cb25
08bcae79b98a2cb37
0b126d5b099f5cb20
0466e06d596e7cb30
07370e7b59459cb28
0fc5d2b759787cb36
093f8db629ac0cb25
09c2a28fd9a61cb1e
0cf853a0c96f7cb21
003a2292f9804cb22
0f38c3b8793adcb22
0da40f2fd9728cb1f
009234fae97eecb18
072c0d5f194c6cb25
000e038f395eccb1b
05a691fa79469cb1f
03e1710ae97c4cb33
04bd322619501cb37
00470e3a9967ecb25
0a3ca15f79983cb24
0c70de65d9666cb1d
051ee4ac59723cb2f
088331e5c970bcb2d
0500c00319830cb2c
016c4f5a39916cb2c
0cdf619aa92f0cb1f
0a695f5aa9319cb1e
0707206669acbcb1f
0cc86009f92f5cb2a
052f609eb9847cb2e
07da407de9621cb2c
0ac70de1799becb28
0eafde6f4945fcb25
0987f05d698b6cb2f
0701284512254e6e9
053e1517498cccb23
04c6123fb97eecb1d
032c1525493d0cb37
0c7cd32129781cb33
05976d86793a8cb33
0eb572b6d94e4cb1d
08efd18219764cb32
0104de9189a56cb34
06b5cd6ac985dcb1b
0b5f83903986fcb2e
0465802189a04cb25
0170e3af99756cb23
002fe3c10930ecb29
0bc21dea39831cb1a
0bcbe48ba9834cb2a
06ce8f90197accb24
0b726df0096aecb1b
0ec52d58e993dcb35
093f205b0962fcb19
04c5315b6994fcb23
0e70201f69a49cb21
096d84b5e95cbcb24
0e1a81f4f9a62cb30
0e2af3633953bcb1f
08c68437796c6cb22
0da5be232991bcb23
057b6dc269adfcb35
0c17f48ce9501cb28
014344b7a9a37cb25
0f74ce4d59835cb32
048b6555ff081747b
062dc03cd96f5cb2b
07bc1eb899952cb35
037f602459870cb2c
0622ee95d94f2cb2d
0438c37b998e8cb18
0ab580acc9750cb31
034d9358293e8cb33
03ddb0a609784cb29
04bfb507ba08eac7a
0caf2103895d3cb27
0e6dff891933acb35
0c9e0194c960fcb22
012ce35c19a15cb20
07410334f9501cb32
014300be29abacb1c
0ea23e3c59559cb27
09ed541de987ecb37
011fb3f5d954ccb1c
0f6d0fc2c9830cb1c
059113d7c9446cb19
052bc29d595a1cb32
0f32633a19522cb27
0740f3c1e9400cb30
0b4ecda8d9813cb1b
0b88c2a9b9896cb22
0dafbdb679860cb1b
07cd350a298cfcb23
0ed55786cfb8c37a7
0198437e597dfcb29
0d4f5119097e4cb37
0c270168b961ecb23
094672ed9933bcb2f
07771532b62512dee
092c9ec947b4102d1
0d26fee8e99c3cb32
0a9ca47cd968bcb27
07cf310e995becb24
04fd305789842cb2d
018252ca497c9cb32
00b087aaead36f8b3
0fb91db46958acb2f
0c1defc539370cb1e
0882f015c9890cb1d
0d0642e8a9966cb23
03b77365296b4cb37
0d88510e09761cb31
0f6d81b8e9a48cb31
04ea80e61983acb29
0f5d136b297aacb28
09c51e3a79a27cb2b
073d343ba9401cb22
0e97ba9fdfd061608
0eca26018188682c0
00ffdd9eb9880cb21
074f3db839807cb1a
054244b3c94f9cb28
05808114d973bcb30
0f53d08a296eccb30
065a3fac7939ccb1e
07be707be9919cb33
03e9c3af198bdcb2b
0767248af994dcb29
066b61d079ac5cb28
01e1020119744cb37
0d849a468815e9f6e
02140399398cecb2d
043c9d8e697a1cb32
0a9c41cc593a1cb22
00d66e60d9444cb35
0a9eb11a39aaacb25
0e6a3516698b8cb2b
0fd1a10cf9a1dcb26
0787513ca9649cb2c
025caea3298accb35
0e45e8e780181c8e1
0e3da13b398edcb1e
04428e02f980ecb1b
06212dc259832cb36
03aa7ddfb9686cb1b
02a973b529a9fcb1f
0e4043fe89a16cb23
0eecffdc096bacb35
07ae43cd89517cb26
05453e86c96a7cb26
09bd5de279969cb2d
028d84f6d955bcb28
05596011698b9cb28
0af7f0caf9576cb26
0fa8946ae9446cb36
058385837bc396b8c
08795c0c3e22c26c8
07405ef57963dcb1c
0a78443bc94d6cb19
0d159f2e995a6cb31
07e48ffe598fdcb28
0405bf8a497f6cb27
0f79e45a99525cb28
0503faaab40b9b172
04ef4862c21e26977
0e64a4b899305cb2e
05ae9f6509807cb2a
031ff4dc9941ccb37
04df2221293a6cb1b
03703e48c956fcb2a
09e9fdb1795e2cb2b
011522c3e9420cb1e
05c09266e99d7cb26
04f244731950acb28
0a3ce09e79800cb1f
0e20df234957bcb31
0ada44b6e97a3cb19
0d9963b439750cb28
01b311cda9608cb22
0bbc8d3ff951ccb22
04d27da7f956bcb2e
0adba28df97e2cb18
0ab0bfe129979cb24
0c0fc423d96d8cb31
016bd366f989dcb2d
0e05a3ca59660cb19
0e74f244d9956cb22
0aa64348c93abcb32
0dbce07909991cb23
0fe25123f97accb28
023c710b49718cb31
090064746944fcb35
011da213992fccb30
0d30ce32e9890cb1b
000d4ae05f9bc7d11
0d2789dd4d62725cf
05400112193e3cb1b
0a76206e995a1cb27
0f7f7efb79ad4cb1d
016162d779a6dcb33
03f1de41a95a5cb35
01d021b0793b0cb21
09ac84d9a99c8cb19
0aa701d9899f7cb25
086a0e7d697abcb33
0d98b36729490cb1b
0ecb9f93698e6cb2b
0fa01498694efcb29
0ab2a2c059419cb29
06f4539129303cb21
0cf5e16659378cb29
07e83df0d9742cb26
0f239dd9e9ae3cb35
0babf134c991bcb37
0ea2941279568cb25
0e21cf26b93cecb2d
098711e2995f4cb26
0c360041096ebcb21
0907648d195f1cb19
095a9f55098ddcb21
0784c442598e7cb2a
02b80d95194e9cb2d
0f56b021a94f1cb2d
0b50400cc99b1cb29
090fb359c98b5cb2d
0924f4b27941acb2f
04a7adfa89993cb35
07076e9fb9523cb2a
05f63146f930dcb21
0c7f26c8a4543b01d
01f6c286e9989cb1c
06f82e41c9724cb2a
0b8194a249396cb24
0a9fe2ab69443cb1b
0267dd87a9821cb1b
0979a83071a29c658
0fd14fb4a966bcb18
0961bef7c93f5cb33
08ec2e87c99cfcb36
0024014869894cb22
046873e56998fcb36
0720c031c976fcb25
0514717719808cb32
067de409f97fccb1b
039a517c69a26cb21
0706607c79a67cb33
0e02ee2499782cb32
0008f517b9814cb2c
0516a34619367cb35
0b846d3e29783cb32
049f9208d9880cb1d
0ff60fee8998fcb1a
0d22618a69657cb28
02212fa1797f2cb26
04b42d4e59a79cb34
0ef01507799a6cb2e
0b44be6319332cb28
041f2fd05959dcb28
02bb87851e44fd305
044e9f2a39a92cb20
0855ee6f09840cb1c
0d428d3b5941acb27
090f82c1e98cccb33
0f968e84e99a0cb20
034f1f7f2989dcb31
05429449d992ccb33
0bcba3ed398aecb2c
0cc753c7695ebcb1a
008141550956acb24
05a1e501a99eecb35
07da44b7198d3cb37
0b80cdf2e9684cb37
0b77f08599894cb21
0fb33e48895bccb2b
073ec383794e2cb1c
044bae6c4944acb2d
0963d031b9721cb27
0725b3cb6a08bdea7
0f008b7c6b865fa92
1899c44d39aafcb2a
0eff246269a87cb33
036b24e2b97a8cb28
00cc968405349b494
0f2f527e2996dcb30
0cf594b999467cb31
0317ce9b6982ccb27
01d1be4ce95bacb33
0ddbc520f93dccb29
00debe42c9940cb2a
0443730ef96f4cb1f
0768e5268978ecb32
09dd735ec9969cb18
095e428e59779cb1b
0fcb7d80f92e9cb35
00c17db229453cb37
0a924189296e5cb32
04d1dad021c2787ce
09c18ee85984bcb2f
0fdb507e0961acb26
03cb41753963fcb19
021a11b469409cb1f
0ed66d94797e1cb1f
0592b4fda9835cb22
0ed4906af983ccb20
0eab1351a9738cb2a
0d2e842df97aecb30
06064001f970ccb20
0c250fee997f9cb1f
0a04d38059ad3cb27
0b846f79f953fcb1c
0a5eb22ff9624cb35
01065441b9a01cb19
01ae0fd9f9ad4cb1b
09dbe014396b5cb1a
07c1f47fb97cfcb32
04315ed01973ccb1e
0985ffa199504cb1b
09ca01fa199eacb1e
0dfbe3d4a980dcb36
05e9af921933acb32
0360df0e17ef124ec
09472ca8e923b48a0
044c60107978ccb21
0f0394e9d94f6cb20
0c78281a52400341e
0c6d5ee31958ecb29
01b512123994fcb31
0fe0b47619a02cb2f
0229926d193f7cb1d
0c092050b94f6cb23
0f3b50fd19816cb2b
07fbdd8d49328cb2f
019c8dbf13b9a4b28
011c7f98a991dcb24
0f5e140899a89cb26
0a820133f99f6cb2c
0a56de3fb964acb33
03b84d560974acb2e
0aa08dbef930acb2a
01e531e3295eecb28
0e2c0453a961bcb2d
0032035b49a9bcb26
010fce0739756cb22
0aa4201c694c8cb35
0acc602fe997bcb36
029eadc219656cb1e
08f7557ae99585eb2
034c7f56f9798cb20
019e337089abccb26
028ea262b9799cb1b
099ad29d09a67cb32
0dc7e0647984ecb27
0fd8d1e3b960dcb27
0e5cfdfa9959acb34
03f5fec67975dcb1f
036754bc397d2cb29
0a951eb149603cb1d
085363abb9a68cb26
07994497999d2cb25
031b3e168950fcb28
0dfca25d099facb33
01ddc107d9993cb19
03abe4f4d97becb28
0c44e310f979fcb24
0559f33429acfcb27
00673141195eecb18
02159ec60963acb23
07b4236f793f4cb20
0a212e59d9602cb29
0efe73629976fcb36
0bd5914ee9428cb1e
08199f8a69abdcb23
01b28e437994bcb19
063081b939abecb24
008af4bd093b5cb2e
0d05afb0698b4cb25
0e27fdea29557cb1f
0fd041d7695c4cb22
016c649799acbcb21
044363ae69301cb27
019e633ce960acb2b
0e62223a99a80cb35
0d2efdcbe93d3cb30
0732ff386969fcb1a
0c6fa8eea34902320
061723a6e9aa0cb24
06d2d425a9648cb24
05c7d043693a4cb18
001cf00209a63cb28
0c23678bdcc7a77d0
0f0b9421396b0cb2d
08b1d48ac99d2cb33
052ff02cd94a7cb29
0d996e6a5996ecb1a
08ea7f66894a4cb22
0db78dfe19495cb37
0e2a24893961ccb23
02694f2db97d7cb21
08655e08f9590cb28
0ae0d43e9937fcb1a
00f75d29aecbbff58
0b6f7302d9463cb19
07c604f7f9855cb2e
0182016aa95dccb27
03fdae50d95c4cb32
037ca1ea34ef3810a
0591c190b95d0cb1c
0ff49f6d8974fcb1c
016191bbd94e1cb26
06cde351c95b9cb1e
00d374c3e994acb32
0a57cd880978dcb36
0515911099598cb29
08953e2309787cb37
0380d50b796bacb2a
07753fa469400cb32
030f60c9f97aacb2a
0ee83f4f944f5979e
074ce2abf99d3cb18
04729e77597c2cb27
01885460c9930cb19
07dfe3a7e9851cb27
079ace85f970ecb1e
0433708aa96eecb23
0f23b45409765cb32
076cd46cd96f4cb32
09de332b79512cb35
0b521f7b396e3cb28
0764943bc99eccb20
00a264e479557cb2b
091c802941a77f9e4
0c11451bf930bcb2c
0d0f34c8f941ccb2a
07cc309d39ac7cb1d
0a24b4c3e977ecb32
019a1d50e9476cb2b
07c9522cc968acb28
0aa12304d9710cb1e
0438cd34697ebcb22
084a7ed8e945fcb21
06d09361b93d5cb2a
0a5734f169895cb37
045b132f79512cb25
0d4bcef119588cb2d
0dade0111975acb28
0361048b8965ccb25
0a5a5495997a3cb32
00573ef719751cb22
0c04b02db9abdcb1b
0d418e8f89881cb1d
0509dd2a496cdcb36
0a0d62eb49a4bcb19
08667207e9a71cb29
0d93104239590cb28
0b65fd90f957bcb34
0a1d0204c956ccb19
07cd1da2a99becb20
0b18b2124931ecb2d
017e6e38496aacb2b
0bcfa0d169994cb34
024441a8d96fbcb23
01b5aff059566cb18
0a35607179610cb35
030bae73d973bcb1e
0acdd0fff930dcb2c
0ec59dc5999e8cb21
00047041494a3cb1f
011d6651e346b4cac
0e7da3ae59632cb1f
0a44ae5bd9a19cb2a
0eab6c34bdf916df1
09b1d0e339580cb29
0e92ae05199b1cb30
0fdf8e7839580cb23
03869f0bc98a3cb36
035fb0d7692f8cb28
05c47f3c49a6fcb1b
0ac3efc0148e36a45
0e969ff278abdce85
048ac53914737f894
0fb99159a993ecb25
0d8653ffd93b3cb24
02bee132a9832cb35
0255def2d974dcb1e
0487a3ad59aaecb26
0f94f2d5798d1cb33
036c2f9f9acd7e733
0ab5a486e997ccb2b
0c1cc00a0950ecb1b
081c8de47954dcb22
0f294e73190b3f4cc
049130ad596d6cb30
039c7495f9a45cb33
0536b065d975acb1d
04d19e734979acb19
0f171f1d49517cb27
0fe9928f799b3cb19
0a607290793fccb23
03b1df2ba99bfcb30
06886285095cecb34
0b0014dcf9791cb32
0251f3662939dcb25
03c50249998accb35
0d7f1035495e3cb19
0e8272f289347cb2d
062251d3b9a7bcb18
046b81a439a69cb1a
0618402cf99f5cb21
0db64d5fd936ecb1f
009d640eb960fcb36
000b1d8d59510cb30
0c1651d929614cb2d
0346a15ba97e6cb29
05f1929a7982bcb1f
0665c23479535cb34
059222f04965dcb1a
0efce349e94edcb25
04ed9fb519ad2cb1a
0e8da3e1493b2cb26
07be751a393eccb31
083701eaf9614cb35
09e03eade9a57cb1b
0cd1a47c298a7cb28
088f704fe970bcb2e
0b7953d8093b4cb2e
06e3fda9e9581cb20
08b36f885977fcb33
029d940ee9a71cb27
0db2bfa2a9a88cb1a
0a055e9cf975ccb1e
01b5117229671cb19
07197e89d996ecb21
0e39e00269a36cb2d
09b1d4242982bcb35
0aa61040e95dacb24
01c4a42639370cb2b
06e442fda9a85cb2a
01094f09d9854cb31
01896eab59ac7cb1e
0c74549f594d2cb1f
094cd2460981dcb1a
0fcdc313795b4cb2b
07467f6a89a52cb1c
0c1b4403d99d5cb36
0d51850d4951ccb22
05356eeaa9694cb31
06aecf73697dacb2b
0a3cb4de899decb34
02c033aa29581cb31
004c8440297a3cb20
060150bf79acecb1a
03bc9267e98e0cb2d
03822ff7b9883cb22
0cafff7f89aaecb1b
0e93edc4297fdcb24
0c3cddf45d54d79ca
0fd1c18ef959fcb19
00518d39e9559cb2f
0e398316f9752cb2f
007e03bb19745cb30
02bdfe3c693a6cb29
0bbd016b496cecb26
0ec52f8e49440cb34
0dddefda19495cb1e
01364fcb09459cb26
0d360fadd97c4cb20
0831e3ddf9a1dcb25
00aa5d36c96f9cb24
0a274fe369322cb29
0636c4470977fcb26
0193cf8c6974bcb19
09f083d019ac0cb27
0f22b10489778cb24
03794f90093d1cb2e
0f050476d9adbcb36
0a450ef549533cb2e
0a92e4ecf94cacb28
0d4b7433696b0cb1c
04de1e70c973ecb1f
0fe62e8759751cb1f
07ed94d83979acb29
0fcefee2699b0cb30
02130fa49954acb1d
0fba61fc09332cb2f
088a7f1329738cb1e
0769bf3489444cb18
0f501c16642da2ccd
0ce621dc6981fcb19
0d9fb4c6895a6cb1a
0d579de009449cb2a
028c32bae99edcb2c
0e749403196facb27
039b61c679596cb24
0a21400ba96e0cb37
0ac6feb4a997bcb25
014bc086c96ddcb27
0897433cb9329cb2c
0d208de869328cb2e
0e50517839468cb1f
0a066295c9803cb32
0b5663eb29752cb1b
0dd5d0a46955ccb30
08d04cff1f52bcda5
01a5b082f9826cb33
062f4fcfe986fcb35
0e1d5f3d1b6135447
00c9e07d9952ecb26
0853a472b97e3cb29
0560718739698cb22
053540f309994cb37
0847c46919490cb26
016a2411c9ad4cb26
0c1e343ae9772cb32
0f5f61f8b973ecb36
0062b1a7895a6cb2b
07fb34c0f993ccb30
052761a0698eacb1f
0869ae2d69487cb27
08a7935e09759cb25
0fb66f1fa9671cb24
0fb7ed50999eecb36
0090c1c869503cb27
0964f415c93d5cb29
019842b219705cb28
004a4eabc95e4cb1c
0381b494c937ccb2c
0390804a09845cb2e
08c0ef9b59414cb31
0d89a34639aa1cb26
0a0e138e19a96cb27
05d1ff726945ccb31
03c83ff8298b7cb36
0ceed448196becb1f
0cb94d8229634cb24
0787524ff9798cb37
02b763632d47a7694
053a74b199a6dcb1a
0c91f2ffe9454cb23
0f90e0feb98ffcb34
03259c9098a137871
01a8b16fd930ccb36
0dfb4f787989dcb24
0ec03fc5b9761cb24
01663f58e935fcb30
0eefa3e539a9bcb2b
0bfad0ab79360cb2e
0b83cb5f68755e35f
073851a9298d3cb1b
03e3228b2e46da99f
0fbbfe402988ccb35
0f8b93b8c995dcb24
0baa650999798cb20
0186108e69a1fcb24
01cdc0d7d966fcb27
08529e7a69718cb34
0cfe8ed609803cb21
0c996ed989752cb1e
00157dd289971cb1d
03cfad30796a8cb28
0589732c094b9cb27
0d12336b79640cb2b
0698251d89784cb33
0c320d40298a7cb1c
0b865f58d977dcb20
0bd26e040988bcb33
0488d468e948fcb1c
09b60100846da9d7d
066ff520ba9d95153
06728441b9823cb18
06d95fdff9abacb1b
020eee4bc96edcb1e
03218d739984acb2b
0298f34ce9302cb2d
0ad9443a897e3cb29
032e4ea9f99bacb24
0a4bbfc059a55cb32
023ac1de1943acb26
0b2f30be7970ccb2c
034f9db7dff2218c1
0fa1703fc9341cb1e
0be894868978bcb33
062cd35f79a5ecb21
019f4cc8102010b4c
0ab5a06e69a91cb33
0bee533fb9380cb33
0df821f749651cb1e
06b87fde297cacb21
01838251593e5cb29
05d1df6b3936ecb2d
00a382ef2eae7a300
0de9018b79613cb18
043a0425896a7cb2f
08173ec6895becb27
0ba7aeb319981cb35
05cbade28991acb18
046a1eea39923cb19
0fdadf8689ac5cb1b
0c82505759584cb29
0360a0f5796e2cb22
0c0a700169378cb27
016e1f39b976bcb1c
07307edb6948acb25
018ad0c7d9473cb18
0255cd2c6941ecb34
025082a8b9830cb29
0fbe16e861ccd8a2d
0d98846c698f0cb18
08ecc086e9305cb1d
0a81f27ae9666cb24
10d1f0f9b9402cb23
0f36dd5af4a54a59b
0adbe08a136784302
0488306a342e84322
0b6720b152dc44314
01dbf0edc46974300
090050a8930d04319
0ba24ab6bc703597c
0f9fa0f8f0dde4322
076cd0d2232134327
0ee4d9567fcae3371
025d3881295b0724b
03cde0c1e3da94301
0c2e90127344f432a
0f6f30c690f264318
0c3990ad5127c4311
0df470d1125554302
0a72403f10b154327
0d2650ee229e34322
0a7ec025921e2430c
027ce0bfb3c2842f9
013150d4b09a04318
0f33c0ddb39dd4333
021940fec3e92431b
0e63f08d3456542ff
0fb170ba9120e4308
0c4390d4a264e432f
03c3e0a8623994301
0e5ae08f83ff54324
0e74e0ae83d914322
00d450a34446f4338
00854082f436d42fd
0aa2f98dcc653080f
01c7d0ea90aa84300
010230bbf322542fa
041b504ce21ff4305
0d845bf9eb96684c0
026780e813f4342fb
04e3b0c320cda4323
0d41a09231edc4301
09e300ffc3e0c432b
0511602a7363d4301
079c6f8ab153101aa
00c1200281e134303
097d402f0430b42fd
025880b0542b44336
0762106cf3ad642fd
063cb043231604317
0ca9d0cb91f0e42f9
0a6600a062fd64332
02221052434b2432e
0a93803541f9f432f
0c7c0018a141f4329
0cfde05f623cd432e
0bb550b76468542fc
0b576002b39ea4311
05e91087617f64309
0915b0e92335e672b
05f0801560df84306
0ba63078742b5431c
0a54b0ba93e46430b
0773901f248194337
0e6800c8f2da842fa
0239500ec31de4329
013560aea41924338
0c0b8011d3456432a
0fca909901ac7430e
0469706a81e664326
012100e6e394a431c
0c61c0c9625b74334
041520ea04026432c
024be095d1da3432f
05128edfea7c27afb
0840e05080fef4335
03d930a4820f04303
0148e094f28634329
0ee987cec407e66b2
0710f1146690dd2d3
04f4e0b0240534338
06cc40ab80f6d4333
0dcd00d2828d9432b
029e60cb546e54315
048c5014d34c14329
064530ecf35aa4321
0f5aa0c6421154308
0ac330af643a04335
0e9520a0847f0432a
0445800ab227b4337
0df93097524374307
01dba0cbb1cd7432b
0f1c008610e6d4300
068b90ad5258f430f
082d90e6c10b34326
0cd440b9c1e874313
03d7b03353f7d430e
0e3120f930c1c4320
0535e060d36fb4331
0c25705cf19c54301
060e9d0b8ce9df7dc
0017e05163be24316
0fd5f0c9b43384333
0786b0fac32be4330
014580bd1433e4321
09bbe08e63fd14321
0041b0e1748d44318
01275089f0ac2431c
021a80db131854300
058070f3f1966430a
068c8033127ca4319
045920a7c397c432d
0fe285d1c72667000
097f90a4531164337
0e3f701c138ed4327
0aec00c7e2422432b
1efec0e8719ba4300
059271007676b1cbf
07f38c292f8dfcfbe
07a3fc29ff8bc7bf5
0d99bc304f81b8e32
042d8c31ff7b67b8a
0da12c2b7f72fbe79
0a506c2c1f924f663
0139ec29ef885f08c
062acc2d1f7a37cc9
012f0c2dbf8a97ecf
0d771c308f8eac32e
0d407c30ff90c795f
00266c355f7d18d0a
0da9d6a1d79c3cead
0cb18c2a0f78f7b75
0732fc301f84f8fca
08d1d833a897becd2
04bfec30cf7367891
03b24c353f7c1e57f
0115dc36bf89cb342
0c031c2e8f832b5ca
0b946c295f7aee59d
0636fc2dff7507be9
067b4152cf355ecd3
00d6cc28ef88d7af6
0c3cfc346f929b106
00e87c318f8b379f3
0b5e9c2e5f7fb800f
0f8a0c370f838798c
0c145c359f8157dfa
099a1c300f7467f63
001e3c2b4f774eff3
0763ec2a6f8ef7e8f
08824c29df90a7e3b
0d6ccc35ef77c7ad7
084a8c2e3f8477d67
072f7c363f9147d8e
0ee6dc314f7ef7cb6
0ff66c314f889a013
050b2c333f88eba8d
0b64ac368f75b7969
0e3d0c2f6f8717d65
0fac9c327f88faf40
07f24c37af8a7e425
00e9cc286f89aa28c
0fee7c315f81b7f41
02a2cc2aef8469f6e
0e068ac39a28fe72f
09af7c2fbf8a07e2c
05438c30cf8487ab9
0dd5ac342f7f77fde
0c73cc32ef8d7ec83
021aebdea45cb9392
0f685c2dff8997a49
01d30c2eff7367f49
0c192c333f8d87a2d
09e8fc34df7a47f81
0aef8c29df88979f3
033403003f4049d65
0439fc2cff7c37e35
01f4dc31bf9167e9c
095a9c33ef918d238
06210c2b8f8efd1d2
00ee7c294f7ee7eed
06b42c350f81a8563
05cfec2e4f8ca79c5
0ec23c291f8cb7e7a
0d043c362f87f9d49
0a03bc2adf7a47cbb
0ea0ce5e5d399bdff
0e809c37bf77aaf7d
0a0cfc364f7fc7cac
0790ec32df8d1b492
08d67c366f7f67d7b
01896c2cef876c5b0
03fedc371f8f47e3d
0d2561097de5de214
06943c328f8fb9d38
0758bc2b2f86ff242
0c9cdc325f7f27b85
0ec10c29cf818ee0f
07273c35bf90fd444
056bcc35af75e96a9
0085bc2a7f87a7fc3
0a6edc313f77b863b
0a626c2abf7f67eb3
020e8c2d6f76b9e8c
034da40a203239fec
08615c2a0f83f9f3b
0dec9c27ff73e7a25
0637dc366f8899fe6
03c3bc282f75eafe7
07b31c33df7ecf0c9
0503bc34af77ce11f
0673ec2e7f7af8684
0f4fec9daf8241546
0c0c907dcad4ac52a
03f8fc37cf892eba9
0ea9dc312f87c7d3a
07d22c292f820ef23
0f7e2c2eff8cbd7ab
004aac33cf7917e43
06b78c2adf7767a9c
00a7dc2d7f90bda5a
0c2f5c2c1f8d57cb1
005f956ee4e548678
0852cc2b7f8419876
1e802c310f8237a17
089eb45f30fc4c86f
0107245d435e7c76f
0339d46096471c5db
0cf9b45e57460c88d
0e9e145e030b8cbcd
0c0a5460d5d2fc5c1
0dc0c46070dbdc6a6
01f8245e07ccccb8a
0a0f1460238cdca69
0b80145db13d2cbf1
0d65845d43203c945
0620045db7ee9c826
00a5745d04542c7d0
0759245e6164bccc8
0865145de59daca17
0c47845e50efac5cf
0c24345ed686ac7bd
0c04aa197dc7a2a84
0551078acfada8ce9
0718e45dcbb0dc8fb
09f9745e32ba9c8d2
022f345e07453c576
0b50f45d64f40c6a3
06e61460e5641cc90
09a9c6589de85fb1a
029bd8e10affab00d
0871b45daae3ac5fd
0553446090abac920
03ffc45fd63edca9e
0fc6b45ed2c72ca63
01b8b45f44dc9cbdf
099e745d3401ec776
057c1460a0886c631
0bea345f95dbec5e1
09ba81591b9f3fdae
0d9fc45f330d2cc5e
064ab45d50d06c9ef
0d1bb45d44824cb07
027fd45d8bb32c91d
0046145f62009c58a
079c045fe6deccb6f
02dd0460552b4c6c9
0a39845f9204ccc83
0224b45f07c11c5dd
0015b45e3529ec694
0d9ae45fd2b6ec68f
067ee46020e63cae3
0f8c845de3b97ca68
028b645d53989cb50
0e77846033e38cc0d
06e9d46095c65cbee
01d1245d37876c781
08d3d45f27957c7ad
054d245cf3b36c634
0b73045dd71b2cb8e
007c0460c24fdc607
02b4c45df4f22cc8d
033a245cf5829cb6b
09e17648f080d4152
0a12d45e759b6c968
0371345f4782fc5b0
05edb460765d9c79e
0c90f46077233c81e
00cc445e60fc2cc00
0e38445d870b5cb74
0650246003443cc6b
0b10245ec2a91c606
08fcd45e275a3c702
0548c460b18ebc610
07940460069f6c885
03f7745f2418aca1d
0030b45e97d9ec5b4
03e0e2459601c4b0f
0e51346022f85cc15
0d58b4624d251a694
0bb3bc5c12b6711bd
062c645cf2080ca04
0d48645f715afc7a2
0e26845f57e64cb18
0353845dd2d7dc768
0217045d7bfa0c8f2
06f0445ed1528c88a
0454a45ef18cbccf3
0dbe545de38b3c669
0f10945d21c48c834
077c145ef6ae6cb4a
0eb6045d22f40c9f8
0239d45ff45f5cbbf
0627a45f74ac7cd04
026c845f33b55c909
046114606082cc808
0c10545eb62a1ca28
0275a460a7359c842
00fdb45dca752c5c2
0cc8845fe66b8c5ee
0caf345e511b9cc25
05a3645d72c3cc65c
075ec460164ecc765
0109c460e0cecca7f
0e88145d44d43c571
03e2a45e1c11bcc10
003c045d01306c89e
0aba945e03542c69f
09b05460b1a21c707
0d34e45f0628aca09
01ec145e17078ccb9
087f445e15b6ac542
08d43460c1f21c836
0686a45d448a6c8c9
0fdf545ff0c5ecb33
0fa7745d97f51c97c
0347145de2f49cc05
0c5a6950b778c60e1
05f7445e04295c698
050ed460218b9c989
0df6e45d7c3eac909
02c18531728e65c30
0e99c45e927bec6af
0369045e6c1cbcc19
05397bd7af9d022e4
0248242c48daae361
0485dccae78a5a36b
05bdccbb415133031
06b9a45f37484cc70
0e04745e43cffc817
09d1045d869bacb76
0c0c845dbae31c603
0db8945cf645dcb84
08e8545fe7babc9ff
093cc45fe5a92cb78
0348945e06e26c898
06b1145eb12f7cc7d
0be2645f53de0ca08
07fee45ff7648cbd5
0c21945d87b45c53e
0853f45ed4c1cc978
020f9407db6de0d60
0ec43460d67ecc83a
0345645d30c3dc7d4
043d91e4a58d76e0a
0f61f45d74466c65e
03beb45d9c32ec921
0a98b4603174bcc45
0a89246051f36ca97
033ce45e7655ccc18
0715a45eb43c4ca6b
09f9c45f270f9c9a8
0f119460a0903c7f7
0ee8f45dcc135c926
09fb2629efc085505
01229460e34dccc70
07d2045ef75bac5f2
01d8c6125c970fe52
0fae245fa53b1c66c
183f745e03039c53e
fffffffffffffffff
