00030567fc0004000000
00020567fc0004001000
00100567fc0004002000
00010567fc0004003000
00010567fc0004004000
00010567fc0004005000
00010567fc0004006000
00010567fc0004007000
00010567fc0004008000
00010567fc0004009000
00010567fc000400a000
00010567fc000400b000
00010567fc000400c000
00010567fc000400d000
00010567fc000400e000
012c0567fc000400f000
ffffffffffffffffffff
