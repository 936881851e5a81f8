# Release 1.2 databases built by make signoff from commit aeb009a, as given in the run record Release 1.2, section Released databases
commit aeb009a92d9939b99b00bef58d1a95e9c219aa61
2a132ce363d29571a99241260c67548772d2f10cc6ab08808a8ea750966572ca  build/dru_bank/final/dru_bank.def
bebacd8d9be58eb3c1f7b60b73ea2fed4e2037b61f0dfeafacff50c8a883d613  build/dru_bank/final/dru_bank.gds
02c3bb7da1109a9a06042446274be6bdffeada2b82585c3b0d8f4d670dfddaae  build/capstan_dru/final/capstan_dru.def
099f4540b188a441fd3e1fbada8fe5fd113b1e684f9cf99f21f0a5cce1a81330  build/capstan_dru/final/capstan_dru.gds
