08000777fe00fc00f000
08000777fe00fc00f800
08000555fe00fc000000
08000777fe00fc000200
08000777fe00fc000a00
08000999fe00fc001200
08000777fe00fc003200
08000777fe00fc003a00
ffffffffffffffffffff
