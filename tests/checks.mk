# Project checks run in CI
