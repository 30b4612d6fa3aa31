# Bad input for the never-idle check: a returned copy credit reaches the
# counter one edge late. Applied to a copy of the lane's credit counter at run time.
s/^  logic                returned;$/  logic                returned;\
  logic                returned_early;/
s/^    returned <= cpy_credit;$/    returned_early <= cpy_credit;\
    returned <= returned_early;/
