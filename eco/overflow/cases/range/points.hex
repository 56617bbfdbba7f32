0d58103f704c106ea
047db03f7077007ef
0dbcf02e801a901c5
026e500e1078107c8
0973c0001ffffffff
02209fff705c90215
0b6da000001eb0081
006d100a500d00609
0755f0302001d0204
0218b0001ffff0000
0ea5e0001ffff0001
0b39d01ec012f029e
007e10319015d0429
0e3eb00be01ad031b
0a55a000000000010
0101f00c0053402a6
0c902034e04bd03b2
0960502f50737054a
03c2402f10171060a
0acf7fff8036807db
0f00d0261027501ad
0eaae03f707ef07ef
0edde012e03a507f0
0385a0107056a01b0
04c94004001eb050d
007ed037807ef0770
0be7b017b007c00de
08937033606740565
01f6d02cc04a00633
0c228007bffef062d
0d6e8001200fcffef
0eff6038607f006c4
0a0a20007051206d0
03ecf019605390481
098d802d602c0051f
0dca30325078f07ef
0443f03bdfffc0256
0c0d6036c07780028
0d0f0021705e6050f
0ddd20037fff0009f
0999702c4006400b0
0b2a601e7041f03c3
05876013d05ba015b
0ce5701bf009e01c0
020c60386007006c2
0c9b6031107ef043f
0b3c2037700cf05fd
03b9503f8058d061c
0804f03190476040a
0439c004201d80122
0fe3101d70416fff0
0a26e03bd060a0652
0c93902bd016302a7
09d9a0303048e005a
0538c01870089010b
033270361047906d8
0014f0281062c00b7
056e7037807700770
0dce5029b00cc0240
06259028a07c00118
1bbc8005e0702036b
0c5cf000088007ffe
08d5000308000800d
08a72ffff88007ffe
0a5a5003e8000800e
05fb3003f80008001
011b4003f8800800e
02a30001e83e37fff
0ada9003e7fff8001
0a779001886d78000
0c4b2000087ff7ffe
07eaafffe88008001
08e6b003f87ff800e
0f5e1ffff80007fff
03d41003e7fff7fff
0be590036809b7fff
0acbb00007fff8000
05a83fffe87ff7ffe
0f6f1003e87ff8001
0c5adffff7fff8001
0e39e003b85f57fff
01cae000b84537ffe
0e25d002a85a8800b
02dc8003e8800800e
0752f00008800800e
0f087003e80008001
01c6e003f88008000
0248fffff87ff800e
0ca77003f82718008
0de33001582b9800f
0568b003087a68001
09123001283c37fff
0e382000083097fff
0d87f003e88007ffe
098a6003e87ff800e
0aa13003e88008000
06a91001782f57fff
0628d00248057800d
0e370ffff80008001
0b70f003f88008001
08990ffff88008001
01cfe003f88007ffe
01840fffe80008001
0acc6ffff7fff7fff
0e609003f87ff7fff
0da37fffe7fff7fff
08b5a001085be7fff
0a2ba00178800800e
09351001787c5800c
0b71bffff80007ffe
05608001f812b7fff
00a22003e7fff7ffe
08dec0028857c8001
087c8ffff832e800d
05b09003f80008000
0901c003e80978005
0b7a5003f80007fff
06f54003f7fff8000
0d70700247fff8007
0817a003f7fff7ffe
0df0dfffe7fff7ffe
07c61ffff87ff8000
0770b000080007fff
095a4fffe87ff8000
067f1003f87ff7ffe
0bd93003e80007ffe
0420a002786658004
046e2fffe88008000
0dce5002587ff8008
0a1ba003f8000800e
0d543fffe80008000
01e51000088008000
0171e000080008000
04bac003c808c7fff
041efffff88007fff
05b64003f80007ffe
0a54cffff8800800e
0e35e00007fff800e
03513000087ff8000
090ba00008000800e
0500bfffe88007fff
0f4be003e87ff8000
0ee60000885c18002
04ae9003e80008000
09473ffff7fff8000
0647d003f87ff8000
03ae9fffe80007fff
0dd2b000088007fff
05a11fffe88007ffe
054eb000087ff800e
0b49ffffe87ff7fff
0d7be001783787fff
065dc0011820e800e
08584003683597fff
0f51100007fff7fff
058950037827e800e
03f45ffff87ff7ffe
0c11bfffe87ff8001
04b73fffe7fff8001
02c7dfffe81b87fff
02d26ffff7fff800e
0db14002985587fff
055e0003e87ff7ffe
05a82003e88008001
0e887000080008001
0a91e001f83138008
00980000181847fff
0fad4003b80507fff
0c15e00007fff8001
07617000b82df7fff
06c2e003e88007fff
05507003e7fff8000
0ad4bffff8000800e
08b20ffff88008000
08480000b82a67fff
01d86000088008001
0a7ab003f7fff8001
03ce4003e80007fff
0dbac003e87ff7fff
08b8dfffe80007ffe
0c12e000080007ffe
030e3003f7fff7fff
0cef1ffff87ff8001
0a7ebfffe7fff800e
04f7bfffe8800800e
01f74003e7fff800e
0b88f00088396800c
015ccffff80008000
042c6ffff87ff7fff
043d1000087ff8001
01998003484507fff
0ee1b003f7fff800e
0f476001d85388001
04bd30016844a7fff
07a53003781108001
0ac56003f87ff8001
0624500007fff7ffe
0b8a5fffe87ff800e
0ba17003f88007fff
00156fffe7fff8000
04419ffff7fff7ffe
02f23000087ff7fff
02ebefffe8000800e
12211ffff80008000
09f14004500baffff
03eb0000a00990100
0e5c40076ffff008a
028b2004e0100003b
081eeffff00750070
1b14900800093000d
06d7e4baf7e08d87d
0dd802f1692d34cda
051000248bb62e542
004261c378bf9863f
091061173cde369b8
04f1e52ead059d839
0e4ee0000ffff7fff
0a566800080000000
0acaf42af7fff60d3
024df29c8b7d264ca
0d0887fffffff7fff
0fcb01cbfba6f7fff
0835c8000ffff7fff
04caaffff7fffffff
0bf2c57aa80001cd6
08ed04d742f0b511b
03169443a7bcd624f
0411100007fffffff
05daa7fff62665fe2
05b31ffff80000000
0d9305674c8538000
065785dac30c27e4a
078608000d5a62ea5
0d94e47f38e607fff
00b2663ad7fffeb50
03bb834dc5fddb211
0aea877dfb3a68e14
0428c4fa59378eff0
027a87fff7fffffff
02e96393bd74af3d3
0223940b60a211478
0cbfd4933d7919886
02c1fffffdfecf11c
0b0946b4874d4f1e7
0453b67faae8f6302
0d1f431fb1642444c
0f7ff11ae4e5e156a
007d57d81470123bc
0ebb74eee5843f460
025c24955d48ba719
088c1ffffffff7fff
0891f671b73c8d960
0abe5000035f47f82
08b60800000008000
03c9837ee71b28390
02a544213db661b83
0d4942107fdb69298
051aeffff00008000
026e218282d48fc81
03abb000000008000
0e4ce384a90f58bf4
00c5980007fffffff
0d9f51d37113a65b0
073b97fff80000000
06cee7fff00008000
1b3c2000080000000
02e2d8d61ffff5304
075127fffffff0000
06e447fffffff8000
0b135a9a5000a36b8
036f1b853000b031c
09ff4cdc800044077
0f573ffffffffffff
0455280000000382a
055c58ee9000b4835
0e369b6f600070000
0209483f6000557bd
0ce43f47c0009ffff
091547fff0000c0bd
04180ba5c000affff
0cc7cab3e000e3ac4
0a48fbffc0001012c
0d918e5670008676d
018027fffffffffff
0e862ee49000a53e3
0ddcb0000ffff0000
08ee28000ffff0000
0145b90fc00074d46
04c72ffffffff7fff
0e4488713000e4feb
0914aedec00051923
049ac0000ffff8000
00e6beb6d00004651
08be3c185fffe336a
055629839000c4368
00e309a7b000d3002
089edb7ad00015ad7
0ae599e9dffff92f6
03334d9a3000b52ca
089c77fffffff7fff
0fb37f2b9000779d5
017d4b3cc000374c0
04c070000ffff7fff
0e2478000ffff8000
0bf07b13a000f5fae
0c14f8861000d2056
0f138c72cffff1a55
0e164fc2500033f9f
0d8ecffffffff0000
0b301bf3b000a76d1
09353a75cffff683c
0e906b1f200014a9d
0bec7ffffffff8000
0eb5d8000ffff7fff
072310000ffffffff
034dbffff000df665
0c1ea8ccc000e4965
0d82f0000000e8bc6
01921d94a00092c01
0c922f34e00072ebd
0c6b49101000c46c9
06f3c8dc0000476d5
115578000ffffffff
0c09c0003fffe000d
030490005000b0008
025050003fffe000d
0ce610005fffa0012
0a2da000400090013
07f170003fffe000d
026200003fffe000d
064d60001000a0005
0ab61000700000005
0cabc0003fffe000d
04f55000400090013
054dd000400090013
05452000400090013
0a4890004fffd0012
04f130004fffd0012
00f260004fffd0012
0b83a0004fffd0012
0ffb200070000000d
0d771000400090013
07195000400090013
0d39e0003fffe000d
041dc00070000000d
097800008000a000a
001ef000400090013
0afed0004fffd0012
005b900070000000d
0022300070000000d
0e3950004fffd0012
0b2ba0004fffd0012
019de00070000000d
0c9dd0003fffe000d
04dc6000400090013
067c6ffff000a0006
0c833000400090013
0b7db0003fffe000d
039680003fffe000d
04f44000400040014
03edc0004fffd0012
05b3500070000000d
0228b0004fffd0012
07e28000000040014
0bd22000400090013
0a6ac0003fffe000d
0a4780006fffd0015
035620006fffb0009
06c210003fffe000d
03a4c00070009000c
034ae00070000000d
0eda600070000000d
0d03e00070000000d
05608000600010004
17a0b00070000000d
fffffffffffffffff
