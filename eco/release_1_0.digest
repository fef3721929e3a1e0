# Routed databases of release 1.0 (commit ca18eb9): SHA-256 of the DEF from
# its die area on, written by eco/def_digest.py from the release build
base d456d81d8d32da684a7aeb948a8ca4c55b4be82bb1dd874b345f6e294184a0e9
eco d456d81d8d32da684a7aeb948a8ca4c55b4be82bb1dd874b345f6e294184a0e9
