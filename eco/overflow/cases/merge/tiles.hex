01280777030002000100
01550867030002000900
00f70777030002001100
00cf0777030002001900
0070077705000a002100
00c8056705000a002900
002d077705000a002100
0030056705000a002900
ffffffffffffffffffff
