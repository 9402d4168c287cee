# rank tracker: drop the reset of wck_on
/wck_on <= 1'b0;/d
