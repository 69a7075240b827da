# Final DEF of release 1.1, from a clean build of its commit 1fe5611 with THREADS=8
46b73ee986a4ac0868bf9e6da13589d51f8473f8a6da02dddb4608764bb9f93e  build/nht/final/nht.def
