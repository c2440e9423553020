package itic_access_pkg;
  longint sample_accesses = 0;
  longint decision_accesses = 0;
endpackage
