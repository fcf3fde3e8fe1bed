# Every 50th net of a SPEF without its parasitics, for a tile whose
# extraction lost nets. Flat timing must stop at the annotation check.
/^\*D_NET / { net++; drop = net % 50 == 0 }
!drop { print }
/^\*END/ { drop = 0 }
