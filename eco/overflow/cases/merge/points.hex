04d4f05fa05c408aa
0837d05b505cf08e8
002b905d7059308dd
03a970645058c018f
0b7e504ec060f0335
02c5c04dc060e0308
0ebba058a05060311
0d02005c1055f0305
096620580052f0328
009f805a6053f030b
05649059c05580301
08d7205ce0507037d
09fdc05e60543030b
0a91705b905790327
0df240453097c0164
0f89b044309420157
00eab04230904016b
02b29042109080140
071b6063b05bf0188
03a97061405c00192
08647066c05c101dc
06862060905a60181
01a3d0616059c01a9
0a48904cf02f403f6
0ceba04b502b603e1
09794048502ec03ef
018eb04ae02eb038d
0f584048402dd03fa
0fbb004ca02dd039e
0afdf048402ce03df
0a369068f02f30684
096e306b502f606fc
05f0606c802810692
07dc106b8029306ce
0b76406df029d06b1
0e36506d802a306f6
01ab1053602e404d5
0f55b06ca02ff068b
07b4406df02a406f5
0987d052809bb07e5
0ba95051509ed07c2
011e5066a09a501ad
04bf9062009890196
02c70065409bb01e3
0fc8a0627099c01c9
03f840654099801ec
0f276062809ab01c1
0bce106e2040706f0
0467b068d046406ae
0a5b406e9044006e7
0e1fa04e103670630
0b68604f603500602
067040498032d0677
0f8e204b703620637
0be4604b303630619
090830340047b08ef
0f7f80334047708ac
07ce7030004590892
044750355047c0890
0c19d0314040708f5
0fe61047f0629070d
048020427064b0776
08908045d06000777
0adde043406710761
0a55503cd06d008c2
08798036406b50897
03b0a034e069608a6
0f50f034706bb08f5
07555049307db0751
0de7104ff07aa075c
0b7eb04a207f6074a
0285304c507b70771
0c03004f807bc0719
0cb2304db07af075f
08cce04c407bb0722
04e5e0592064a0666
0f54205ac067b0665
0e41605fa0670065a
0f72005e10650062f
05b2a05d9061a0607
0528a0582066f0613
0a37805c80663063c
034c806240318067f
05c6b062403400654
03f30065703160640
05ff00656030b063d
010d9062d0324060f
0522106450371066e
09e7d04f90864060d
066fd04fe08170651
0866204e9082b0674
0fe73049b080b0673
0641304ac081e0620
01b4004820875064e
0250604ac08380659
0d1f804d60817066d
08f23057b0910063d
0330c050f09230607
05f23053d09560601
01d8a05210900067d
0cc360577091b063f
0efe704e402d603e1
04c33046003ac03b5
019cf03cc03d005e5
0874803c503f90599
0b36b03ba03c705fd
08d9a0387039a05a3
0946403b103b605b3
043be038603a3058a
01bff0432058901d0
0affa041705af01a3
0d228043505ca01f6
0e569041105c601d3
0a84c0474058801ea
06b36040405c5019f
08697046405c201d5
02bb1042005ee01b3
07994063007c10879
092d9067807b10871
05e2b061207cf0856
0efae062007b80878
00319064c07b5084e
0510e065007b20807
0944803840978066b
09b2903a609360621
047ea03f209100660
0c9cd03fa097e0615
0f6d903cc0926063c
09d9703d50933063a
036a403bc09680664
0f81e06ef05640823
0f67906e505640874
0393d06b705480861
0630d06800517080e
0458306bb0566086e
0f18506dc055d0819
0b3bc06f50511087e
0523406240821060a
04ba50625080c063d
0b56f06220816061a
057c3035a060c0479
0c89b031b065c0418
07ace0346065d0459
0ac590302026f0357
06b6d036f0213030c
00b9d0329022e033d
0054b032e025a0304
05ce8061005670738
08c3b063e0511071c
067b10601051a0730
0860d063805470714
0bc75042108ed0727
0fd98067e092903f2
040050625095903a0
0a1910669092603af
0c05a06380544086f
04d6d060705650808
045af0642057a0806
0855d06740577083f
049750628053f0876
0af81061c056b085c
0bdf6061703f40776
0cce9065c03f30763
0aa3b062503aa0759
0e94306e807ac057f
0b6a506cc07e70550
09766068207d00543
0d6f10682051d0819
067bb06d10552085c
0998606940553082d
0e27106bc0566087a
04d0706d805040818
05402068d0523087e
04d5504aa09d30139
047c304f709fc0164
05c3d04dd09b60115
0dc6504bc05f703b5
0670004a905b403c4
032ad04ae05dc03f9
0bbca048105fc03ae
09f0004b705b503a2
02fbd04b205f40395
05c02048505e503c5
05d92048905ce039d
0f5e906f406a407ad
07bde06a506c40790
006ea06c906ca0793
020e906ea069307b5
032ec06f606ce07af
00fc806f506d6078a
04ea206d906ba07a7
01a45049e04520407
0215904a20412045f
0c28d04cf0432046c
026a304d704040405
0bcf804a3040c0412
0a97b04db046a047e
024e504170201081d
091c6044c0227085a
0b992043a02160821
02fe004170255083a
0a8a604690235086f
07fec046d02550809
0f3af04a0050a071e
0c3c404eb05250760
08316049f05440739
0f28904920532072d
0ad3c04bc05210750
0501b04f405670774
08d5a03c2061d0804
00b3a03ec0656083d
0baee03a1062a0823
01afe03a60664082b
01c0103f6066d084c
008d503980600086c
0cb310380066f0830
0442c03a706500861
0d7dd057b06ff04ea
0a72c056406cb04e2
06c86057506cb04eb
095e206e902c10182
0a38606f8029601f5
0d05e06b702a801c7
0206e06b602b8019b
012dd06a902e301b0
083c006a402f401ce
0e53806af02df0197
029ff033b04cd01e4
0fb92033304b801e6
0439b034704c101ba
0e9830366048601a8
08d31037d048e018d
05577030b04ca01d2
05e35030c04f201af
080ac034304f101c1
0622e063906ea0182
0ffb1066c06a201fb
0cac3062c069201cb
088f7061006eb018d
0abf0056e09f904b6
034130501099a04d4
04b07052709870485
096a40504099e04c1
0631b054609d90485
0373c050209e904af
04693050809ef04a9
0370c053e09bd049a
03395031f05ab0780
015b0035405c807bd
01bfd033f05a107b4
03635032f05fd07dc
03a15030005c807e3
079fe051606cf068a
0e8f6054906da06a3
089f3051906ec06ec
07610052106bb06af
02607057a06a40694
0855f057a06b006e0
0561a053306ee06a2
03f23056f06ce06d7
00e4b0335021d0601
0d63e033402390671
0631c030602080613
083a0036c026a061c
0e91f032c02060606
0b6e5031402390633
0ae2d041603b2054d
0a7e7041a03810507
0e4a4040403f70575
012ac045403ba0500
0f52b041d03c7053d
0d8fd046c03950531
09845041d03fe0546
09638046003d20525
0a764057c099c0871
06d0a0575098f0851
0a48d056809bd0875
0731e054409e7080e
03dfc056b09cd0849
007c0051e09be082a
06ee1056309a00846
0ec0f050b09a20808
06eb4041504d9057f
03e49046a049a0529
0d10e044404b50501
086e1047b04b70539
04f09040404f3057d
07419046c04b70568
05507052f049f03a5
0f952056504c5038d
09524053f049103a1
0cee4050d04d203d7
00f5c0530048c03b6
0269a056504fc0383
02952051104ea038c
1cfd70543049a03be
0d04a030d02a10c2c
0b365039f02b60c08
0609b038902b70c3f
02e43030002a20c64
03205036502800c49
03091038e02a90c2f
0a869037f030d0f0c
04623039e03300f1e
0dcac031003330f33
0351203ae03340f6b
07a6603ec03120f73
03c7503da031c0f45
040870a8703830d60
0eb920a6f03a80d4c
0d6180a2a03860d6a
0ce490aaf03950d2f
0801a0a2603990d39
0c1810aac03b90d41
04d1e0a7503980d25
0b1a10ae803bd0d7c
06ce2060e02380f74
05298067602170f66
0e52206e302240f6a
0e3ae06d6022e0f46
0378a0aad05370c37
09a940a9e05110c45
088ae0a0705090c3c
002fe0a6605000c7c
02e650a56052b0c11
095270aa505350c4c
02ee6095504b00f05
0573609e8048f0f3f
0180d099c048a0f39
0b2f7093104b70f44
06b3109c204990f18
02312096f04bd0f3e
05b37096304ae0f14
02ee9098f04ad0f79
0d43c037c02aa0d25
06fb503d1029f0d38
000a9039e02910d49
04ff5034702ba0d6f
087f0034c028d0d54
07f16092e02710efe
0b2c90917027c0ef7
0526409b3025f0eac
0c99609ea02600ed2
0cbea094302750eea
036a3096c02580ea5
06050095802fb09e6
06967090c02c009a1
024c5099902d709a6
03635095f02ce099a
0c80a09af02ce09b2
0bb81091502eb09bd
0b786091302ea09a6
03c8c094302df09c8
07cb3079b04730d8c
05914077a04570d88
06ec10709047d0d87
09e5507c4045d0d9e
0cb76077c044d0df8
0727a0ae002280b70
0eb950a9702100b4f
005180a2202270b7d
04e0c0aa3020f0b6c
0a45b0a4d021a0b05
09d440a2f02120b58
0cb900a4c02080b1f
028970a9302000b3e
02acb09ea023f0b4f
040b809cd021e0b0f
0145709e902170b56
01212096a02270b49
0028308f30325095c
040450851032d0925
06ad2080c03120943
0bfdf08c503330920
0f45108d0032c091f
04e0908fd03280941
068ef093d05170d23
023e4031004380e05
0eda3087c059f0f04
08834084c05a60f10
0403f041a05fe0da6
05790041905c20dc5
0c38004e105f00dc2
0403804b105ec0d83
0046704b005c70d83
0a4c5043d05f90dbd
0285504e705c20df4
0450d079c04b30da7
02ba8079204b50dd1
06790079b04910d94
09dc1072104bf0ddd
0ac1e079304bb0dc3
0f8df073504a60dc4
006c0071704b40d9a
0f65406ee04a40c74
08f0206aa04b30c5f
0d0bd06f5049e0c79
0e11c066904b90c32
0609406cb04930c64
003c406a504b20c29
04d0f069d04b50c63
0d65f030d046a0d0b
0263803da04710d4b
0d7db03e5047f0d09
078dc03dd04580d2d
04d6f0324044c0d0f
03188038a04690d6d
0c8a8033f044a0d6f
0681603e604410d31
0fd02098d04f10a7a
0ebe109f204c10a33
0a37909cb04d10a0d
0deb8095704ee0a6c
00f6909c804e40a33
0ccf405af04d80f7c
0e3fa051704ef0f15
04476055104d00f1d
0f597053a04cc0f70
04e9105f804c00f51
04bf3056304da0f43
063bf056004d70f72
06a4e05bd03430b54
0714b075504f01036
0236707ed04cf105e
0d033070e04ff105f
011ab070004c41048
03305070104cb1020
0b5ae08f204ca0915
04d3c09b103d40d0e
0fc65095803630c7e
0cdcf0969035c0c63
0ec1d09f803740c1a
0ea25097f02570efd
0e9d709b102470edd
0d532097e02650e81
07940090d02560ec9
028be09db02560efb
07063096f02440e97
045c506ce02e70e91
0efc306c602ce0ea6
05586064d02ed0ead
0b51e065102ca0ee4
0d2fd096803d70cc6
0b74c092603e90ce1
0496d090403e10cfd
0e5ab090e03e20cc8
017b6086005720e8c
08542083f05680ee9
0f96c062e044b0e23
0e868064d04540e27
0c9a90625046f0e79
0129c0622046a0e6e
0b33d06d304540e75
0cba506fe04760e56
0e086078c05410a7c
094b207a305460a35
0700c07b9055f0a4c
0a76c07bb054a0a48
03686073405530a2d
0ca3108b003660d71
05e8e08a703560d0d
07d9b08b603740d55
06df6089b03580d2f
0d8e9088903580d58
038ad08ee03790d36
0aeca08e504400e5c
07e09066f04010966
0e76206ef042f092e
029ea066d038e0955
019b7069e039f093a
0c4d5064f03840921
097a0061a03ba0901
0939d06b903ad093c
0a2ce066703a0090f
029ab0848035c0ce4
043c608ec035c0cce
0375f08d0035d0cc4
01fef082603490cee
0706808c8036d0ca9
0d96a052b02f60ffe
0b4b4057402e50fad
07e93057b02cb0f9b
0f2e6086f04f71069
0570308e904cd102f
0d67e082e04f3104a
05368056605790c31
0c8d50561055f0c31
0b48705f405770c42
0d70c0542055d0c7e
06293051505600c39
0eac909e9046b0a3a
0bb730959046b0a50
073ef092d045b0a65
0e178095f04690a4d
0f75e093c04400a19
0c39805aa03d60d18
0c088059003e60d3f
039cf05ec03e90d61
093d805a203ec0d1a
0e655056e03cb0d1d
04b4105ea03ca0d47
005c9055e03ce0d14
0be75057e03f80d1e
026df088f05480e45
0eedd08c405740e53
0fc900892057c0e31
0116708d2054c0e6b
008340890057e0e06
0375a05f603d00e55
0ac5405b303c10e40
04ee705d903f20e6c
0ed12057d03c20e6f
079a4059503c00e48
023d2083b04ed0ab9
08c0b08f004ed0ae7
08149085104ca0ac9
0a92b081904d00aaf
08840080304da0a97
01912089f04c50ad9
0d50a093803940e1d
092e809f003920e7c
01ab009f903b20e4a
0b90a09b203b00e39
000b609ee03a40e58
0bdde093203be0e07
08ece09e203be0e2d
00eb8097f03810e6f
0789e088d04c20afe
03f1808dd04df0ac5
00910086304ce0abe
0d9b8088b04cf0ac8
01299088004c10a84
02337088204f10aba
0bfad081404f60afd
02d25049704640b9f
07527043e04440ba9
09731040404500bff
03927046f04750bb5
0154c04bb04690bd0
019400443044c0be1
073f104ff04720bd3
0ca9b09b8024e0cfc
0cf1709cb02720cfe
0bbee046203810f41
05d510441039d0f7c
029cf04ae03800f5c
033b804af038b0f21
0d0d7042203b50f02
04ad704d103b40f46
079de049f03ab0f5a
072ed081002c70a12
0153108b802d00a2b
02083071202fe0f25
0eb63073f02f80f69
05d1107fd02f90f36
09571057505c20d14
045ad05e305ee0d12
0c8100a5a02c40923
073410a0e02d8096e
01e2c0a5502c30942
070030a0902cf096f
0451d0aab02cd0949
027430a5f02ef0975
07bb0070d03770d4f
0fd0e077b03490d1a
03f4507e403750d6f
088a90791034e0d13
0b8db07c403650d79
0b8140765037f0d70
0b05d07c903560d16
0370409f205380d6b
05b9709a205130d14
07cea09c205170d75
0fc9609ba052e0d78
001e509f205150d52
00d34098205010d4a
0ebb909cd05260d05
048cd0977051c0d19
0c54f083504d30921
0ca76087604c50944
06106064004540e77
07b2306ab04670e2d
09e19068204610e5e
0a4a206b104680e29
0eaf206bc044b0e61
016c1067904400e46
0461b066004410e3a
04f39047c03930a27
088d504ad03b40a00
07eeb048503a70a21
0669104e803b40a61
0b46c04b403bb0a1e
0952f041e03bd0a11
08626041f03a10a3a
075ee08db02260a73
021f1089f020b0a43
0becd08f202310a6e
0693c080802140a3d
04900089902220a6c
023d0084a021e0a7d
088a7088302260a31
0c7dc08af022d0a54
0ac3e0a4e040a0f12
0592d0a46043c0f13
01d560a19042a0f37
0819b0af304110f37
08b760ac304060f66
0cd1d09ca04440c80
0e528090d044f0c8d
0982e094504740cd9
08027090604550cb3
0882109bd04780cde
05cd0094404640cda
0b5120945044c0c84
0736409a604610cbd
0901308f304ed1075
0dca5054005d40f2d
044a0052f05e00f2c
0f271056c05ea0f52
036fd05ef05e10f42
02993051205e20f64
05165052805fc0f18
0e24e056c05cb0f7c
0c841051705ca0f7e
077a303c4027c0a89
00b5603d002670a95
0fcb203e302610ae2
0be0c0332024e0ab8
09c660382025c0afb
061410390027b0adc
0396f0606052f1072
0f09206e005081013
0b5d9063b0505105d
0aca3060f050e1034
0d62c06f00502107d
0469f068d050e106b
15e980681053a1032
02809032e06d418db
004bb031606a918d9
0dc49035406f818ae
04cce031d06c91893
01bb7069505df131d
0f58606f505c81332
0a09906ff0594134f
048c106a705ed137a
0d68a06ab0586130c
0ccff06e505b01307
0d0f906a105db1377
00b0906d505d01423
0d5e906cf05cd1428
04e0f06ed05b5143f
03eea06a305921460
0b3f306ec05c71446
0041c06dd05851425
0ceca04e709bc1746
0b17d04f1098f1751
0beb504f809d11770
00462049e09cb1767
0b215048a09891716
0eb90048209dd175d
0f1b2038509fc15e4
03e0703de0991158a
0e411045705d2159d
0e223044f05a615e3
0ad97045e058f15dc
025bf040b058f15f0
043a903e803d5188f
0ebe8057205f81890
0d8e4052305e618c2
046e4057c05ae18f3
0d259055605b718dd
0f738052c05ed18ff
01ced053505cb188c
006fa057205f518e9
07a020517059618ab
0ba520548054416ca
0f48e05720500169c
01ea50562057d16d0
0d9ae0531057e16ca
0cfcd039c098a15e8
0bb2903dd09d61596
0304d03d909c115d8
00acb03b8098015a1
01c9305f209b917c5
02fb405ca098a1794
0b3fb05e6098e17f4
0005205de099f17fc
0613605ec09f117eb
06c9803bc03d218a0
0cde703a503fe18ae
0cc6603fa03ee18fa
0037f03cc03f018f0
0262803a603a018ca
03bc903f903ce18d7
0eaf503ce039d1883
09e80054602be1766
0f487061f03da179a
017c2064103ea179d
06555061e03ed1791
003f3067d03fe17d2
07b3d067f03941781
09bf8066b03b317ee
0ae59065503e0179e
088c8037b067e14a5
041d30311063e14dc
07732037206191480
00f070368063c14ac
05a06034b065614c2
0c2850362061a14ee
0598d0302064714b0
016d30326061b14b6
000b606a7073411e6
021c30429067a17e7
03a31045b0648179d
01f5e047f063a17c6
04aed0436065b179c
0bdde0436061f17c5
0cd300418064117a6
055110424060517f5
021c603df03a31893
072fa03b003fc18b5
0ec2403d003c818ef
015a403bc038f18ee
078d1050c064b118d
0474a0545067d11fe
074980562066f11c2
0c7fa050b065811b3
0926e057b060c11a3
06538052d064311a0
0b3ec0514062411d5
09e29057e063a1198
0686c04f9060f12b2
0cdfd04a0067e12e6
01c1a04c406191290
00a6504a5066112ea
0145004c1067712da
008d80497063d12b2
0d68003a004eb16be
02c02047a02e7114e
04ce4044e02e61148
02249046802a11146
05bda043302de1128
008b804d409bb110f
0357a04ea09e4113c
0386a041d08c21714
0f0b3040d086215e6
088650669045512af
05eb4064a04431280
09aec065e044612ac
0b6a90642042612c8
02d66065e04541280
019860659046312c4
0a2fa066f044b12c8
09dc1061e043312c1
0fe0b068e03471783
02e5806fe032b1784
0e41406b3032717a0
0087d0680036317e7
0440703600809143e
0fec7036108581457
0862003650330150f
06d43031f03001531
0122c032503721504
05994030c03411556
00aaa0348031a153e
04d9d030e031f1532
075b5043709251715
040cb0442096c1701
0b92d046c093a1752
03812043b093a1776
0f1b1044d095d177e
00608043c096a1771
06b84067e0419164f
02921065204571648
02eb9065c04561679
0b57b03ea03c118c9
01b0603e703ca18b8
02a0803c0039018ff
0e23503b0039d18cc
04bdf03fe03fe18b0
0889703b103bc18db
016ee03cd03b81894
0b41104fe07e913a2
07f8f04de07fb1398
0cef504f307af13b6
0b9af04e507f713da
0a19004f307f113cd
0c40206ff066d1877
04be40685060f1873
0d82006f80655180f
09d2006d2063f1833
0706903f9079911bf
0c15a049d032416cb
0e03204ef034c16f7
07dc304b8037716de
0ca590493037b1698
048bc032107c11513
0bf64033e07be1541
07a7e032e07f2151b
040a60303078c150b
0ab4e030707b31531
0e3d2030507da153d
00ce8033307fb153b
06f53030b0788154a
0a352061d07111358
09a1203500561176d
0d81c03620522174b
0c22b037e05051766
0b5a60309057f1769
07f780345054b177d
06ae2030705051707
086bb031905641726
09ce7031905061734
052bc0346084d1404
054b4060f035a1125
0e3a90634031e1137
098bc0676031a111d
0143d0647034c114e
0a8b6063c032b1150
0217206410363117c
05b5106490341112d
0d29d066d034e1143
01811045906b41612
0a7c5040a06911674
0f578047206de1666
0beca040906f7163e
04ad2042b069d1653
03143040706c0164d
085c1047206941624
0dc6c031a06d71210
04390035506c51225
0d958037b06a41211
0e87f030b06e51200
06817036c06ed127e
0e858032a06e0124e
03c1c04c609c11879
06fa604c209821846
0249104fc09b9187c
0a164049809f01850
01ee3048e09c51802
080b904fc09881845
0a49d04e909e6181f
0737f04f70995180d
0bb7206fb06df1737
05df5069006cf173b
0344b06a206901709
0e510069206eb170d
0781206d406a81749
03b28048b03d212be
09a1f048103c8128a
09f32060f02461329
0e92b062802701365
0cc9006400262134e
0b19a0607025d136b
098b3060a02271308
0238a04200456130c
06237047b047b1379
034a3059b0248142d
060eb05f40279144f
007f905cc02491432
00d1e05d1024b1424
01392030e06d31164
06eaf030506bb1133
07004032006db111e
07cdb036206ca113e
0befc036a06a31109
05f60036106cf1178
0cfcc05a902b5188b
07afd05db029a18d5
0b5d0058c02a718ca
0473605c102901892
0b5b504c3038614d8
0216604ad0388149b
01c5f04bc039814a3
095db04bc03f614b7
0e06104e003cf14f4
0a05d04ed03e614cc
08c63061905a414d0
094870625058014d1
079b703c602b11352
0ea2a0680094e18eb
09ca2068209a118e1
0f5fc0681091b185d
1855a06cf09a71821
00d03069809e020b0
098f506a509db20f0
09c8f06c80956204d
0f0f106aa09c82033
06d5006b6091320ce
0150b06d209352022
0815806580905198f
038700383087e1f8b
02547039b08081fcf
0a27d03ab082f1fc5
0622c03bb08341fa1
025c904cd037a1fe1
00bca0488030a1f8f
0658804ed03061fb7
05419049403791fee
0317d04c003701f88
0337504e403551fce
0b2ff04d003531faf
00a0f036803981ad0
0c298037d03e31aaa
0d43a030703ad1a8f
06973032e03b01aca
00849037603fc1ae2
07fc106af068d1ba6
07db9069606db1bc5
0918406f206f51bee
064c706d002e31bf3
09b5f06a402cd1bd3
06a7706c102dd1bbf
08637069102bf1bc6
0044f06dd02eb1bc1
020ac043206d61a86
06bde042e069e1ae0
02bec045206cf1a80
0b411046b06f71ad8
0752b05c1062c1df4
01ab905bd066e1da9
0d9f605ff06701d9b
0214d05c106351dae
02f4305c206331da8
00da4045908d31cdc
07195064e05001ccd
0b32805d1072e194b
07d5b05b5070c1973
01a8205b707431928
0631005e207351949
0fb8d05e2072b191d
091ce05cd07641974
0fac0059007651935
0d48e055306f51f8c
037370537069f1fd6
0134a05f302cf1c99
0d2ef05f402d41c9c
07fae036b02cd1a9c
07fba037702c81ae7
0732e030202e21ab2
0566e031c02881abb
0e600060609d61f6d
0cafb066509b41f61
0d10b067509bb1f29
0035d062e09f21f0f
0cac9067709eb1f7a
0fa60062409ff1f2a
0a59f05e305cc1d32
0cc77059f05f61d6c
0156b058405ea1d2c
0b9d005ef05ca1d12
05080058e05c31d28
0b14a05c305fc1d33
0a13805ae05831d15
09d1d033a07df1a18
08913047e03fc194a
0b6e2047b03bd194e
001d3047303c81916
046a7045f0382192e
0a7b7044d03e3196a
086f5044203e51905
0812803860849202e
0019103fa086a205d
00cb103cd084e200f
086db03f608762025
05be70394084a201a
004ea03a708092026
050ce060d045a190b
0d94f065f0436191a
0e0b1060604121921
05fd70603042a196e
03332066604081955
011f3060f045c197e
0adbb0383051f2032
06fbc03ad054d2016
0b3d503be053b206a
078a103b50553207d
0c2ce03cf054f2018
0acb003b405282041
0b2c304c1056d195f
0047305ef031d193f
0f99005da03631933
0d94605c00328197f
043be05900372194f
0bb4705ed033c1965
046b5058a031e1d64
0e530058603761d5b
05eed059d03691d34
01f9104ce08f41bc3
0648e051804bb19d6
0817e054404bd1989
0aae4053d048c19d9
05f73052b04f319bb
0b5af051804971987
0acae067e03971dd9
03af4060c039e1dc3
0f469067703f31dc1
00572065403ae1ded
096aa067003d41d96
0206c060003d81dfe
021cb0480038620c9
04a4c03cc058d1bf5
0cbe90396059f1b8d
0f3ce038005931bab
0cc4003f705a01bd3
0127503c705f91bb0
030bf038205c71bb5
0a90305d8050c1ac6
07b5b066606992031
0fb43061106a0204c
04ab2060506f72079
0d758067a0688207d
07b7c064606f92037
03207067f06922016
0f9de066c0693201e
05be8064b06d62043
09acd05db031e1d59
0dec3058d036d1d3c
0033d058303571d10
0c84806b60429192d
0fba706de04141920
05ca906c10413194e
0ed40068b0418194f
01b74047008661a17
0bbd0044e081f1a02
09173045608341a2a
04bfb042408631a78
02e3f0430082a1a22
094b1040708661a43
03d160418081b1a0b
0500b05b407341a69
0ac0c05f607471a3c
0a7f905ef07181a00
0ae7405a307351a33
0179b05ee07611a55
0ee5b03b105801de1
02efc03f205d91de6
076ca03e1058e1da3
071c103c5058a1daa
07f6a047806481a67
03fda046106631a55
0ff40041a060d1a49
0b714044604101d74
060e40461044f1d61
0d16c041204261d66
0596a046d040b1d11
00bf6040904761d7e
0b344057106452038
0441e0575067e2048
0f428053b06161ea7
0b5f1057306271e82
0a252052a06651eda
0916c057e06731eb9
0a986066704ab19e8
0edfa063304de19fc
016290637048919c9
057c2067e04a919b9
00fdb066604e619ff
0e366045003fb20d8
0835e045803fb208b
0576c046b0397209b
0238f0419039720d2
05f1e043f03c920dd
0e63b047003b520c8
07f5b047903bc20ba
062180432038920ff
096a1047603262080
02ef80404032620a8
07940047b034f20b5
0ecf90401037120fd
03e7c066e08da1cb3
0551c063808871cc1
03eef063c08a81cf2
0f757067c08e51cc8
09805066f08f11ce1
00387067108cd1cc3
0f6a403990554207e
03149038705372056
0393903ff050b2054
03f2803e805202037
0a7df03a405682060
0700603d0054c2023
05db503ce08bf1d19
0b33d03d3088b1d04
0e0bc03ec08911d31
01b6105ed05bf1d31
0c36105b505e11d44
088c605d405291aa6
0f14d05fb06c11a01
0deb505d3069d1a7c
11d5c05e006f71a04
0db6105470a60210c
0e37c05230a4f2129
09b2e05020a372120
02a1405120a232122
0c96205340a23213a
001aa055a0a2e21ad
0e1fc054a0a2a21ce
0ad2805620a0b21f7
024b505020a3f21d6
0330e054a0a202182
0ea45055d0a1e21f5
04d9e05100aab2115
0f4e905440ad92117
020b305710a8c2160
08acc05090a86212f
00cee055e0ab62103
0fe4405380ad22115
0f3b0055e0ad32110
0331205230ade211b
0a02305280afa212f
025ec05030ae321de
0f0d105270a8421d2
0929a05620aef21db
09dd405540ad22183
0061d05400af821a7
0765206920e3222ea
047d705330aa326cb
06bfb05c70f242658
0647f06630a332716
00a6c07cc0b0122a3
069c108520e3d256e
0759808510e17230f
010b607c10b59215c
034f505df0a8724f5
06e1c08d30af72626
022fb087a0a8f2256
00d7e08850f7728d9
082f007800a7925a4
05e9f060c0b11211f
03b7b05460e7628fc
0ea5206870f8d24dd
0e94107c00f9127b0
0abf207aa0a6d2216
071a006e30d442326
0b13a08be1156282b
0df9508a7117828a3
0847508c411f72851
0578b0880118c28de
0c30e08680b842599
0b966065b109324f8
0dcff07090bc628fa
0cee1071b0cc525c4
0e1ff08330faa2693
004b8058c0adf2787
05ace07730cdd2420
04f3107cb0fde216e
0877807ca0e8b276c
0f37407a61116237a
0e3ee05e710102628
02c7106720e0628d2
0179908ca11622863
0665e08eb115d28b7
0260108fe119e2813
01bad0890118f28ac
0451d070b0c6e235a
095a5056e0e512231
0ea1a07750cfe230b
029f9075a0d1a2319
01afb06f90e86250b
07051071010f9283b
0713d07080bbd2360
01c79051d0cc72459
074a305450f88258a
0419907380c6823ab
033ef06ec102f24f5
07f0a06140c1a2717
074df08ec114c283e
0899008ee114828bd
0f3cb08e811f02862
0a1bf08c0118b28c1
08f60080d0c9c22e3
0ecb408e10c2623f1
05f2f084c0fee21c7
09fa2057a0b29263f
03d610621119d2248
04a4a074c0c1f2530
0957407120e652688
09c0008bd10342592
0413f08271095210d
069d105c31004217d
0334a050d0f7824e0
049ad08760bab275e
03df308fd1124280c
0765408db115d2885
000f208ee11c4286e
0b79908b41190289d
0bef907940dc6252c
04b9a06a50dcd27c5
0763008c20cb328a1
0d49f057d0eaa2279
09c99070f0f4323e3
0024d06340dee2528
0e46008920c5e2121
0bf5e05a20a8c28b6
0a1fb057d0d4d23ee
0ea4705800e352847
0307d05760abf24dc
00d70087b0c512789
0993808f711572839
05d7f0886110a28c6
0e40208ce11ed2802
100e3088711f828d6
0e3cb05990d6b306c
0c3ef05c00c732c0f
0062c050d0c362b57
0d6f605c60d0730cb
0aa2205cc0d302f05
0fbee05a80a1a2d23
0aad305360ab82bdd
0547d05fb0bf23070
0152105bc0a772908
0aeed05180bdc2c77
0788405ed0a502941
0647305890bdc2eea
08718057f0a322ba6
0eb9b05480a1d2cd4
0f23205790a032cc1
0dfc505490aa92b99
0e961051f0d1a2f3e
0c00105020aa62ac6
0d6c105bc0b6b2bd0
09cf305e00b0f2de7
0de5605630dd32f09
03d2605d60b83294c
0775d05280de22e2b
0662905c20b462b35
0ca5b05510c762db6
083a2058f0cfb2deb
05d4e05b60b962cda
0616105ac0c3330fc
0eaac057e0a192bd9
02391055c0a312c8d
04e8805730a1c2cce
01c3305430a992b8a
0ca07054c0ba92a8b
0b126055c0daa2d66
00cb205230a6c2aa0
09ab105d50c7b2a60
022da052a0a812e5e
07db805620b872f4f
0988705e20d662c7d
0a35905b20afa3002
0e3ba053c0a882ace
0aab805a40cd029b4
0274405ca0dce30b7
00a9705070a552eef
091a005650a082bde
0932605480a142ce6
0402205630a132cca
0ef5805540ab52bde
0db4805400bdd2a89
080f7050c0bc3309f
010c905080a9c2b83
0548b05230cc22c2c
05309052d0cee2d59
0e78905b20bd32bff
0891a05970a052a2c
0869005c00a2b2d81
0a4d605360caa2e3e
01afc05c50ada2ec0
0d5b805cc0a8c30f0
0341e057a0d1d2b0b
0594505640a032b8f
034db055a0a122ccd
040ea056e0a1c2ce1
090f705570ab52bcd
0269805940c6d2d73
0ee6705f90c252b40
0f8c205510c222da9
0d31705340c1f2c10
02b8b05fd0ccd2a1b
0fe1105bf0a4729be
07ebb05530aa82ac5
09589055e0cca3092
0915705400c1a2f62
02a11054b0b762dda
0130a05120d632ea3
0b65205480ac62e80
0ff6805c70c242ea8
0620d054d0a292cb6
047b3057b0a082cd4
0d12205550a8d2b9d
0c844059b0aab2d4f
0d6bd05f00c792c20
0798b05e90bc72e3c
0685505140b9430df
0a21905520d722fc8
09c2605280c26291b
0d869058e0a8c2b98
0684705140c902afe
07ca705a40a442fd6
0195305100a013023
06adc052f0bae2f7a
0e0a9057b0a292af3
07d4b05b70d6b29f6
071f105e10c062fb8
06baf05780a2e2cd1
0034805500a852b94
0ca5505ab0a3a2da0
0630b05e70cf82b69
0cf7a05fd0cea2d7b
02f3b05170bb62dfb
0337e05bb0cc12941
01fff05fb0a59306f
0a903051b0bba2ed5
0c9e4058b0bd42b5c
0f2f505510ba72994
0777d05570bea2f69
0acb305ae0a3329a3
05c7805560a252d19
0f94205bd0beb2db3
09a5305c20bf82e1b
0589505410a162af5
0adb505590aaf2b86
0a10d05b40c882daf
01ef2059b0dbf2d42
0e24505f90c8a2cbb
01e5405ed0c642a73
0672405a60b5f2a8e
0e26105150a6b30c9
0c72b059d0be92bd4
06df805ad0d532f1e
055bc05e30d212d9a
08a7c05c50dea2912
02343050f0c3b2f35
0190905190bd23048
07ddf05230ab22c8b
0f85d05810a452a3f
0f399052a0ce729d7
01b58054b0aa72bf9
02f1205fb0cab2bf5
0513e05e50a3c30e4
0feeb053e0cf62f71
0c66c057c0abe2ab0
0609805bb0d6d292c
04527053b0a012e02
07b7805240b5b2a1c
0868005360b772d5f
09d7405230b402996
0d84b054b0dbb2f06
083a7051d0a88309f
01bc305d50ae3301a
067fe05690a5a2d5c
06a1205350ba42fc4
0596305f70d1f2e05
013dd05500aba2ba3
0c81a053e0a2129af
06424053e0a1429f7
0bf78052f0a362997
06da6052b0a1229ef
0c75105020a3f2a83
07f32051d0a002a84
0b308050f0a212aed
09835051e0a342ab9
0245005120a0f2aa2
0db12052b0a202a8a
0e7c9053e0a262af4
02fdd05350a102aef
0901905300a332aa9
0491905360a2c2aae
0c2a405350a2b2af9
01c2505010aa72993
041b005060aa229bd
0bacd051f0a922999
0331e05050a8e29b2
0145705190aaa299d
01cb3050c0aa129e4
0340705030a9f299c
0bc7d051d0aad299f
00d4c05120a86298a
035f5050b0a0a296d
08ddd05080a03295d
01922050a0a182926
0258e05130a1c2928
05e2f050b0a2629d6
0445a05150a0129de
0232905170a1d29c0
002ac051b0a272990
010e005170a402960
034e2051f0a74290d
0c07605060a742904
0c02105130a6c2970
0bf6b050e0a7a29f8
056c9051e0a5f29ad
0719905080a682997
0bdd9051c0a6d29e1
0175f05ee0d80300f
0831605ef0dbc3078
0e48105fc0d903026
0fcd105eb0db73032
062f705ed0d9530c5
0b3e005f80daa3084
083ce05f20d8f3088
00c4a05fb0da430c9
0226805e50dc03000
0620c05fd0ddb3013
02c1f05f80dc33004
04dde05f80dee306e
03ba805ff0dd030b0
0fe3c05e80dfc308a
0d69405fe0dda30ae
1171005e80dfd30ff
08b3b05600a422166
0716d05360a682101
01065054b0a2f214e
0afa205620a14216e
065fc055d0a5c21ae
01cd505770a5f21c7
054b905400a6821a8
0b64c05110ab12105
072ed051d0ad921f5
08530056a0aea21df
02c9005d90a4321ab
0a113050f0a2322c5
0e67f058a0a1a22b4
0da9405500b3b21ee
0f917061b0eff23e7
0a71f065b0fb8210d
0af0b06e90d56241f
0ce2c08f40fe7284f
0ee4108b110ce26e5
0d83e0780119b270f
072c108ef0e162747
0a3ed07be0add279e
0f76008110e432159
040fb051e0f2a2104
0610505f70b322669
08a050791119f28a0
0174f07940b89244d
09c6307580f992870
089ac06a40ef52684
0529c071e0ef92535
002e305b40ecb278e
08b7907270d7523c1
0a7bc05130ad12295
03af508dc0b9d23b8
01e03089e1153281b
081ed08a211572827
0327c08b1110c2893
0ef6d08ff113f28a2
02d0708be112c28d3
07ce108e7114e28f3
0b71208e811b32856
074f508d911ef28ce
00e3108ee11b328c0
04ada08c6118428a3
1acba08af11fa28e3
071aa05370a112afe
03eb605fd0aa02cda
0d5a2050f0aab298b
0f97e056e0a1e2c8f
08c0b051d0ab42a47
00b7e05560c6f2f02
0dbea05660a152ba9
0d3ee05740a242b93
0d908053b0a0a29b4
0efb805390ac62d1d
0172405030cb42cd9
06e6605420a062ce2
0be68051e0a2d2aae
07ccf05350a7e30d0
0f5a005160aac29c5
0ea9c053a0aa32a05
049b805700afe2b1f
067bc055b0a042cc1
0e630052f0da330b8
0d7d705d30c7c2d6a
0c7b905220a342a88
0e144056f0a1a2ce4
0803f057e0b542bef
0d8f805740a3b2bcd
0865a05130acf2e14
0e7bf05530a3a2c88
00d7205540a1d2ccf
0f91e05c10abf2afc
0c4b705690a062bc1
0251d05230a3d29dd
0568405050a9230b0
0158205090a9d29a8
00e3005610df12cd2
0f07d05500a872bc7
0f9d405150bd62df8
0447105180cda2ee1
076f505900a3d2bc7
0641205280a3629c0
05d8305740a3d2cea
0775f052d0a2129b0
0d1cd05030a1e2ac3
02bd905330a172aac
0979b05190a8629b0
0050505500d312fd7
095df05150a332abb
09f5605140a012ab8
0d4cb053e0a372aa3
1443505210a0b2bee
fffffffffffffffff
