07ee0bc5bde541649f76
074609b1a676fc29d686
0303071bcc5191e2f08a
030c0289e34798ca9c47
03a506213592853b7446
04c508a2245eb1001034
043404650c00e8002400
043004650c00e8002400
033404650c00e8002400
034804650c00e8002400
ffffffffffffffffffff
