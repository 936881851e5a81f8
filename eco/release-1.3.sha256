# Release 1.3 databases built by make signoff from commit b525c8c, as given in the run record Release 1.3, section Released databases
commit b525c8c9811a76745b39d4394b03c253eb62917f
f9c621a6b9362d0aa0a9f355a884627175c400215007ebfcc17ceedaa1fffd30  build/dru_bank/final/dru_bank.def
dfbd7f65feff3060ea2f142d3d98c3c4a164b98a0f86ac0c51726f2f2964e78b  build/dru_bank/final/dru_bank.gds
74ac97a9ea7c7e34bd90a6bc2429dfc0db68ad02b99af85600673e9c0265aa11  build/capstan_dru/final/capstan_dru.def
55096b6257c54ed1f4e42ac2d30389e2241d5a3580c54922293de92aa55e9772  build/capstan_dru/final/capstan_dru.gds
