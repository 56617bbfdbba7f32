1c74601dc06b8060f
063ab01d6008b085f
1f11602c7fffc06bf
00b14028bff100cce
0acff03a5ffd50cf8
05b2f03c6ffdc0cb3
0d61903d2002c0ed2
0ef54029fff0f0cc7
015b203dbffc20c86
027f700d200520cd2
0402202caff5c0eb1
0740b02ddff000cd4
035fb03f0ffc60cca
0bc0e028fff030c9d
03f9503fd00220ea6
0fca602e8ff120c9f
0097d02e9ff1c0cbd
1307f03b7ffdb0cbf
0e6f602e7ff9d0cd0
06e1702e305fe0f8a
078a802cb05d60faa
07ff4026405d61144
09ee60265028b1030
07891027602aa100f
0e09c008302281236
0f3e0020d02b81061
0140602f005f80fd4
0c69b02c105fd0f9c
058d6024c02821014
0c23b03e3064f0d34
09eea021d02931018
04da303b2059111f1
0b42d012905df13aa
12bb5020102c21056
0e98b01d000c61580
098c50440029214e4
09b1503ee00d11157
0933203df00e4112d
02c5303dfffaa112d
0d0ce015b014b1005
07aa6042c004e1293
099e103e700e61138
021f30083feff1003
0d1f803e600f31173
0e52f044002c111e9
0079f03e300f3115d
017e9014f016c1075
04c11043d00d31790
08604014301721029
01f14015101441034
16aa703a600d61149
0648301c100aa162b
00f6301ab00b51666
0caf500cd00611547
08d3b00bb0060151d
0d8560461003c172f
0e79e047900261730
0e5c800ce00b018b6
01ae201d000af1615
0f4fc047900341709
08b8400ff0062152d
04eb20223ff351792
0469f043900241700
025b200fa00601508
09aa100e300731558
082c10090007f1569
00436022c003418ef
0a0f301e800b51646
06707021600511ac1
0fcef019600b41621
057a5029dffdf1537
0843e0417002a1734
0b7e602ad004415a6
0fbbc02d4ffd41688
029f3018dffa319b7
033d8009a007f1543
067be046e00f71a52
05d3c01cbffae14db
0b58900dd00781558
088fb00af00761530
0b0d300cb006c151e
060fe02a3ff2a1be4
022b201f200a0165b
14b54041d002d176b
12e22038a0523183b
1dc9202dd01d32188
1d6c8040c00e52358
1269a0083ff0323fb
0000b00ea01242aa3
0ad6e02b302c92b5c
0add802b202e42c88
04af4010000812a97
0a385029702c82b6c
02310008f01072ab3
046aa00d601292a9a
00b28028102c92b1e
0fc3f0374016e2ea7
0f54200b101032afb
0294d02a902ea2b73
04a9e02fb02da2cd0
03bdd029802e82b2a
0850801cf008c2d70
0f75f00be011c2aad
1814a02ee02f82cbd
fffffffffffffffff
