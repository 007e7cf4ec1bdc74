1e90c929afe8a53f40a096b8fe7bb0353dcd8352fa5c36ed4c746486c1013daa  build/acl_bank/final/acl_bank.def
ba5ce689573c979c2f97cf57676687907a6f5680e12f44ae967beff469039e2f  build/bodrog_acl/final/bodrog_acl.def
