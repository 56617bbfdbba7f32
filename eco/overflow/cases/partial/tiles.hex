000107770080ff000000
000207670080ff000400
000f07570080ff000800
001007770080ff000c00
001107670080ff001000
002107570080ff001400
000107770080ff001800
000107670080ff001c00
000107570080ff002000
000107770080ff002400
001007670080ff002800
ffffffffffffffffffff
