/dru_bank\.def$/d
