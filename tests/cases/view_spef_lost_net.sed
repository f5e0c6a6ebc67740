# expect: MISS: unannotated_drivers is
/^\*D_NET \*1 /,/^\*END$/d
