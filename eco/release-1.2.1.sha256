# Release 1.2.1 databases built by make signoff from commit 99e7bba, as given in the run record Release 1.2.1, section Released databases
# The bank is release 1.2's
commit 99e7bbab020d8214592ec0b677a964b0b4498fb5
2a132ce363d29571a99241260c67548772d2f10cc6ab08808a8ea750966572ca  build/dru_bank/final/dru_bank.def
bebacd8d9be58eb3c1f7b60b73ea2fed4e2037b61f0dfeafacff50c8a883d613  build/dru_bank/final/dru_bank.gds
d80927f3aa3bf379e763c2ee2e271e8db8a99399e43aad000cba7afd2ceccec6  build/capstan_dru/final/capstan_dru.def
d46e0f3c7a505d2bf1b1563b604cd54e19775f76667f7692e2e38414a65160d9  build/capstan_dru/final/capstan_dru.gds
