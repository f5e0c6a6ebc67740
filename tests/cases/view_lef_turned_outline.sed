# expect: MISS: abstract outline
s/^  SIZE \([0-9.]*\) BY \([0-9.]*\) ;$/  SIZE \2 BY \1 ;/
