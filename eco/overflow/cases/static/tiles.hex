01d91c71d26b92e5cb18
022d1c71d26b92e5cb18
01ae1c71d26b92e5cb18
007219a2001d096d42f9
006c055bc27df72c7862
009b03c745cf059ac527
ffffffffffffffffffff
