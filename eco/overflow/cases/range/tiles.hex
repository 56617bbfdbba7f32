003d0777fff8fff0fff0
008f0370ffff80007fff
00060444000000000000
00380ccc000080008000
00390c0c8000ffff0000
003400000000fffb0005
ffffffffffffffffffff
