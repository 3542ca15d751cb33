# The slice's first hold buffer flop moves into u_stray, which rop_slice does not instantiate.
0,/^\( SDF[A-Za-z0-9_]* \)\\u_hold\./s//\1\\u_stray./
