s/\.enable      (write_enable),/.enable      (write_enable || macro == 0),/
