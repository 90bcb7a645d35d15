# RELEASE 1.1 TESTS
