s/\.enable      (bank_enable\[b\]),/.enable      (bank_enable[b] \&\& !(b == 0 \&\& bank_write[b])),/
