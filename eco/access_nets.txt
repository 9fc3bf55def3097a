regression/_04360_
